# New registers of the saturation report, which keep their multiplexers so that the reference adds no clock gate
u_output/frame_*
u_output/report_*
