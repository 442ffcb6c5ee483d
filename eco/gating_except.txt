u_output/frame_valid*
u_output/frame_saturated*
u_output/report_*
