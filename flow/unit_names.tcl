source flow/synth.tcl

# flow/synth.tcl numbers the cells that flattening left with internal names
# (_058965_), which drops their unit. The same netlist written without
# renaming keeps it, cell for cell in the same order.
write_verilog -norename -noexpr -nohex -nodec -noattr $build/1_synth_names.v
