# ============================================================================
# pad_whatif.tcl    Late arrival at a clock root's pads for other pad masters
# ============================================================================

# Reads a routed database at SS with its extracted parasitics and the func
# SDC, then swaps the masters of the clk_core root's pad buffers one at a
# time and prints the late clock arrival at the mux output and at each pad's
# output. Each sink of the tree moves by the change at the last pad. It
# judges nothing: it prints picoseconds for choosing pad masters.
#
#   PAD_ODB=final.odb PAD_SPEF=SS.spef PAD_SDC=constraints/iag_1g_func.sdc \
#   openroad -no_splash -no_init -threads 4 -exit scripts/pad_whatif.tcl

set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach file [concat [glob $platform/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_*.lib*] [glob $platform/fake*.lib]] {
  read_liberty $file
}
read_db $::env(PAD_ODB)
read_spef $::env(PAD_SPEF)
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE)   slow
source $::env(PAD_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

proc late_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 2 [get_pins $pin]
  set text [sta::redirect_string_end]
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising clk_core arrival at $pin"
  }
  return [format %.2f $late]
}

proc show {label} {
  puts [format "%-30s mux %s  pad_1 %s  pad_0 %s" $label \
          [late_arrival u_clk_rst.u_mux_core.u_cell/Y] \
          [late_arrival clk_pad_clk_core_1/Y] [late_arrival clk_pad_clk_core_0/Y]]
}

foreach pad {clk_pad_clk_core_0 clk_pad_clk_core_1} {
  puts "$pad [get_property [get_cells $pad] ref_name]"
}
show as-built
# pad_1 drives only pad_0's input; pad_0 drives the tree
foreach {pad masters} {
  clk_pad_clk_core_1 {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
  clk_pad_clk_core_0 {BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
} {
  set built [get_property [get_cells $pad] ref_name]
  foreach master $masters {
    replace_cell $pad $master
    show "$pad=$master"
  }
  replace_cell $pad $built
}
