# gatesyn tools/synth.tcl DESIGN_JSON NETLIST STAGES
lassign $argv design_json netlist stages
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# SOURCES FROM THE DESIGN FILE
set channel [open $design_json]
set design [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set files [regexp -all -inline {[^",\s]+} $file_list]
set includes {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design -> inc_list]} {
  foreach dir [regexp -all -inline {[^",\s]+} $inc_list] { lappend includes -include $dir }
}

# LIBRARIES
# Slow corner, with the pads and macros last so that the cell library sets the units.
set_thread_count 4
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {1024x64 256x32 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# RULES
# Registers keep their names and polarity for the equivalence check, and equal registers stay apart
# (the canceller's error-sign copies, the divider beside other toggling flops).
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers

# Pads only where the RTL places them, and clock gates only as instantiated.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_port_buffer -none

read_rtl -top $top {*}$includes {*}$files
read_sdc constraints/func.sdc

# CLOCK GATES OF REVISION C
# Registers that hold through an enable, at least 8 to an enable, get the kit's gate with a test
# enable; the units whose pipelines load every sample get none. The pin reset's exceptions mark
# every asynchronous reset behind it as untimed, which stops all gating, so synthesis times rst_n
# like any input. The reset reaches the registers only through the synchronizers.
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)} {
  unset_dont_use sg13g2_slgcp_1
  unset_path_exceptions -from [get_ports rst_n]
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 \
    -except {u_core.u_leak_canceller.* u_core.u_diplexer.* u_core.u_slope_eq.* u_core.u_pilot_lo.* u_core.u_pilot_hi.*}
}

# The data outputs beside the forwarded clocks are a flop, kept delay cells and a pad, with nothing to
# build. With ideal clocks they miss by the forwarded clock's own pad delay, which would relax every
# other path of the sample clock, so synthesis leaves them to layout, where the propagated clock
# times them.
set_false_path -to [get_ports {dac_data[*] mrx_data[*]}]
# The inner stages guide the equivalence check.
synthesize -stages $stages
report_results
write_verilog $netlist
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)} {
  write_hints [file dirname $netlist]/hints
}
