#==============================================================================
# write_netlist.tcl : writes a layout database as a Verilog netlist
#==============================================================================
read_db $::env(R2C_ODB)
write_verilog $::env(R2C_NETLIST)
exit
