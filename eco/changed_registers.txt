# Registers of release 1.1 whose next state the patch changes, by instance name
# The read data bits that SAT_COUNT's fields and STATUS[11] reach
u_axi.read_data[0]$*
u_axi.read_data[1]$*
u_axi.read_data[2]$*
u_axi.read_data[3]$*
u_axi.read_data[4]$*
u_axi.read_data[5]$*
u_axi.read_data[8]$*
u_axi.read_data[9]$*
u_axi.read_data[10]$*
u_axi.read_data[11]$*
u_axi.read_data[12]$*
u_axi.read_data[13]$*
u_axi.read_data[16]$*
u_axi.read_data[17]$*
u_axi.read_data[18]$*
u_axi.read_data[19]$*
u_axi.read_data[20]$*
u_axi.read_data[21]$*
u_axi.read_data[22]$*
u_axi.read_data[23]$*
# The responses, since 0x002C is now a listed address
u_axi.read_error$*
u_axi.write_error$*
