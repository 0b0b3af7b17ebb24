# ============================================================================
# check_views.tcl    Hand-off views read back and set beside the block
# ============================================================================

# Run by the router's timer, one corner a session, first with VIEWS_PART set
# to model and then to block. It passes when the LEF abstract's pins are the
# netlist's ports, the Liberty model links in an empty wrapper, every
# output's clock-to-output arrival through the model lies within
# VIEWS_TOLERANCE_PS (10) of the flat block's, and no setup or hold figure of
# the AXI and link inputs through the model is more than that tolerance below
# the flat block's (the model may be pessimistic, never optimistic). Both
# sides are timed without derates, which the model does not carry.

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEWS_CHECK FAIL: $name is not set"
    exit 2
  }
  return $::env($name)
}

set views_dir    [need_env VIEWS_DIR]
set database     [need_env VIEWS_ODB]
set corner       [need_env VIEWS_CORNER]
set out_dir      [need_env VIEWS_OUT]
set platform_dir [need_env PLATFORM_DIR]
set part         [need_env VIEWS_PART]
set tolerance    [expr {[info exists ::env(VIEWS_TOLERANCE_PS)] ? $::env(VIEWS_TOLERANCE_PS) : 10.0}]
set top          iag_top
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set macro_names  {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}
set upper        [string toupper $corner]

set failures {}
proc miss {text} {
  lappend ::failures $text
  puts "  miss: $text"
}

# {max min} data arrival at a port over every path that ends there, in ps,
# or {} where no path ends there. Through the model, the clock's latency
# that the model itself carries (its clock-tree path) is taken off, so that
# the figure counts from the clock's edge at the block's pin, as the block's
# own figure, which includes its propagated tree, does.
proc port_arrivals {port {less_latency 0}} {
  set result {}
  foreach delay {max min} {
    set found {}
    foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 64 \
                   -endpoint_path_count 64 -unique_paths_to_endpoint] {
      set at [$end data_arrival_time]
      if {$less_latency} {
        set at [expr {$at - [$end source_clk_latency]}]
      }
      lappend found [expr {$at * 1e12}]
    }
    if {![llength $found]} {
      return {}
    }
    set sorted [lsort -real $found]
    lappend result [expr {$delay eq "max" ? [lindex $sorted end] : [lindex $sorted 0]}]
  }
  return $result
}

# The inputs on the forwarded clock, which clk_div2 registers capture. The
# model times them against clk_core at the block's pin.
set input_names {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] cfg_valid cfg_data[*]}
# The core period of the release or grade under check (VIEWS_PERIOD_PS)
set core_period [expr {[info exists ::env(VIEWS_PERIOD_PS)] ? $::env(VIEWS_PERIOD_PS) : 1176.47}]

# {setup hold} of an input in ps, from the capturing clk_core edge at the
# block's pin: launched by clk_core at the pin with no delay, the setup figure
# is the period less the worst setup slack (the latest arrival before the
# edge that is still captured, counted backwards), and the hold figure is the
# negative of the worst hold slack (the earliest arrival after the edge that
# still holds). Only register and macro checks count; {} where none is found.
proc input_arcs {port} {
  set result {}
  foreach delay {max min} {
    set worst {}
    foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 16 \
                   -endpoint_path_count 1] {
      if {![$end is_check] || [$end is_path_delay]} {
        continue
      }
      set slack [expr {[$end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      return {}
    }
    lappend result [expr {$delay eq "max" ? $::core_period - $worst : -$worst}]
  }
  return $result
}

foreach file [list $views_dir/$top.lef $views_dir/${top}_$corner.lib $views_dir/$top.v \
                $views_dir/$top.spef $views_dir/$top.model.sdc $database] {
  if {![file exists $file]} {
    puts "VIEWS_CHECK FAIL: $file is missing"
    exit 2
  }
}
if {$corner ni {ss ff} || $part ni {model block}} {
  puts "VIEWS_CHECK FAIL: corner $corner or part $part unknown"
  exit 2
}
set arrivals_file $out_dir/model_arrivals_$corner.tsv
set inputs_file   $out_dir/model_inputs_$corner.tsv
file mkdir $out_dir

# ============================================================================
# Ports of the routed netlist
# ============================================================================

# {name direction width} of each port, from the declarations of iag_top.v
proc netlist_ports {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set ports {}
  foreach {whole direction range name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
    set width 1
    if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
      set width [expr {abs($msb - $lsb) + 1}]
    }
    lappend ports [list $name $direction $width]
  }
  return $ports
}

set ports [netlist_ports $views_dir/$top.v]
if {![llength $ports]} {
  puts "VIEWS_CHECK FAIL: no port declarations in $views_dir/$top.v"
  exit 2
}
set bits {}
foreach port $ports {
  lassign $port name direction width
  if {$width == 1} {
    lappend bits $name
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
}

if {$part eq "model"} {
# ============================================================================
# 1. LEF abstract
# ============================================================================

puts [string repeat = 78]
puts "Views of $views_dir at [string toupper $corner]"
puts [string repeat = 78]

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $views_dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || $master eq ""} {
  miss "LEF: no macro $top in $views_dir/$top.lef"
} else {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [$mterm getName]
  }
  set missing [lmap bit $bits { if {$bit in $pins} continue; set bit }]
  set extra   [lmap pin $pins { if {$pin in $bits} continue; set pin }]
  puts [format "LEF: macro %s, %.3f x %.3f um, %d signal pins, netlist %d port bits" $top \
          [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
          [llength $pins] [llength $bits]]
  if {[llength $missing]} {
    miss "LEF: [llength $missing] port bits without a pin, first [lindex $missing 0]"
  }
  if {[llength $extra]} {
    miss "LEF: [llength $extra] pins that are no port, first [lindex $extra 0]"
  }
}

# ============================================================================
# 2. Liberty model in an empty wrapper
# ============================================================================

set wrapper $out_dir/${top}_wrap_$corner.v
set channel [open $wrapper w]
puts $channel "// Generated by scripts/check_views.tcl: an empty wrapper around $top"
puts $channel "module ${top}_wrap ([join [lmap port $ports { lindex $port 0 }] {, }]);"
foreach port $ports {
  lassign $port name direction width
  puts $channel [format "  %s %s%s;" $direction [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}] $name]
}
puts $channel "  $top u_block ([join [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $views_dir/${top}_$corner.lib
read_verilog $wrapper
if {[catch {link_design ${top}_wrap} message]} {
  miss "Liberty: the wrapper does not link: $message"
  puts "VIEWS_CHECK FAIL: [llength $failures] items"
  exit 1
}
puts "Liberty: ${top}_$corner.lib linked in the wrapper [file tail $wrapper]"

# Clocks at the wrapper's pins, as the SoC gives them; each output timed
# against the clock that launches it (the wake requests clk_aon, the rest
# clk_core), with the model SDC's load
set aon_period  52083.3
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_aon  -period $aon_period  [get_ports clk_aon]
set_load 5 [all_outputs]
set data_outputs [lmap port [all_outputs] {
  if {[get_full_name $port] eq "clk_div2_out"} continue
  set port
}]
set wake_outputs [lmap port $data_outputs { if {![string match aon_wake_req* [get_full_name $port]]} continue; set port }]
set core_outputs [lmap port $data_outputs { if {[string match aon_wake_req* [get_full_name $port]]} continue; set port }]
set_output_delay 0 -clock clk_core $core_outputs
set_output_delay 0 -clock clk_aon  $wake_outputs

set model [dict create]
foreach port $data_outputs {
  set arrivals [port_arrivals $port 1]
  if {[llength $arrivals]} {
    dict set model [get_full_name $port] $arrivals
  }
}
puts "Liberty: [dict size $model] of [llength $data_outputs] data outputs have a clock-to-output arc"

# Inputs: the clock is propagated, as at a routed SoC top, so that the
# reader applies the model's setup and hold arcs as they stand. With an
# ideal clock the reader takes the model's clock-tree paths off the
# capturing edge (the latest sink's for hold), and the hold figure falls by
# about the tree's insertion delay. That reading is printed, not judged.
set fwd_inputs [get_ports $input_names]
set_input_delay 0 -clock clk_core $fwd_inputs
set ideal_inputs [dict create]
foreach port $fwd_inputs {
  set arcs [input_arcs $port]
  if {[llength $arcs]} {
    dict set ideal_inputs [get_full_name $port] $arcs
  }
}
set_propagated_clock [get_clocks clk_core]
set model_inputs [dict create]
set ideal_drops {}
foreach port $fwd_inputs {
  set arcs [input_arcs $port]
  if {[llength $arcs]} {
    set name [get_full_name $port]
    dict set model_inputs $name $arcs
    if {[dict exists $ideal_inputs $name]} {
      lappend ideal_drops [expr {[lindex $arcs 1] - [lindex [dict get $ideal_inputs $name] 1]}]
    }
  }
}
puts "Liberty: [dict size $model_inputs] of [llength $fwd_inputs] AXI and link inputs have setup and hold arcs"
if {[llength $ideal_drops]} {
  set ideal_drops [lsort -real $ideal_drops]
  puts [format "Liberty: with an ideal clock the reader gives these inputs' hold figures %.1f to %.1f ps\
                lower than with a propagated one (printed, not judged)" \
          [lindex $ideal_drops 0] [lindex $ideal_drops end]]
}

# The block part reads these
set channel [open $arrivals_file w]
dict for {name arrivals} $model {
  puts $channel "$name\t[join $arrivals \t]"
}
close $channel
set channel [open $inputs_file w]
dict for {name arcs} $model_inputs {
  puts $channel "$name\t[join $arcs \t]"
}
close $channel
if {[llength $failures]} {
  puts "VIEWS_CHECK FAIL: [llength $failures] items in the model part at [string toupper $corner]"
  exit 1
}
puts "VIEWS_CHECK MODEL DONE: [string toupper $corner], arrivals in $arrivals_file"
exit 0

}

# ============================================================================
# 3. The same outputs in the flat block
# ============================================================================

# The model part's arrivals
if {![file exists $arrivals_file]} {
  puts "VIEWS_CHECK FAIL: $arrivals_file is missing; run the model part first"
  exit 2
}
set model [dict create]
set channel [open $arrivals_file]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name max min
  if {![string is double -strict $max] || ![string is double -strict $min]} {
    puts "VIEWS_CHECK FAIL: cannot read '$line' in $arrivals_file"
    exit 2
  }
  dict set model $name [list $max $min]
}
close $channel
if {![dict size $model]} {
  puts "VIEWS_CHECK FAIL: no arrivals in $arrivals_file"
  exit 2
}
if {![file exists $inputs_file]} {
  puts "VIEWS_CHECK FAIL: $inputs_file is missing; run the model part first"
  exit 2
}
set model_inputs [dict create]
set channel [open $inputs_file]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name setup hold
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    puts "VIEWS_CHECK FAIL: cannot read '$line' in $inputs_file"
    exit 2
  }
  dict set model_inputs $name [list $setup $hold]
}
close $channel
if {![dict size $model_inputs]} {
  puts "VIEWS_CHECK FAIL: no inputs in $inputs_file"
  exit 2
}

# The block with its own cells and the views' parasitics
foreach vt {LVT RVT SLVT} {
  foreach file [list \
      asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib \
      asap7sc7p5t_INVBUF_${vt}_${upper}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${upper}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${vt}_${upper}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${vt}_${upper}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}
read_db $database
read_spef $views_dir/$top.spef
set ::clock_tree_built 1
read_sdc $views_dir/$top.model.sdc
set_propagated_clock [all_clocks]
# The model carries the cells' nominal delays: the writer leaves out the
# constraints' 5% and 10% derates, which the SoC applies at its own level.
# The block is therefore timed without them here too.
unset_timing_derate

set block [dict create]
foreach name [dict keys $model] {
  set arrivals [port_arrivals [get_ports $name]]
  if {[llength $arrivals]} {
    dict set block $name $arrivals
  }
}

# The inputs as the model part times them: launched by clk_core at the pin
# with no delay (in place of the constraints' delays on the forwarded clock),
# without uncertainty, which the model leaves to the SoC too
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk_core [get_ports $input_names]
set block_inputs [dict create]
set input_ports {}
foreach port [get_ports $input_names] {
  set name [get_full_name $port]
  lappend input_ports $name
  set arcs [input_arcs $port]
  if {[llength $arcs]} {
    dict set block_inputs $name $arcs
  }
}

# ============================================================================
# Comparison
# ============================================================================

puts ""
puts [format "%-22s %10s %10s %10s %10s %10s" port "model max" "block max" "model min" "block min" "worst diff"]
set compared 0
set worst 0.0
set worst_port -
set unclocked {}
foreach name [lsort -dictionary [dict keys $model]] {
  if {![dict exists $block $name]} {
    lappend unclocked $name
    continue
  }
  lassign [dict get $model $name] model_max model_min
  lassign [dict get $block $name] block_max block_min
  set diff [expr {max(abs($model_max - $block_max), abs($model_min - $block_min))}]
  if {$diff > $worst} {
    set worst $diff
    set worst_port $name
  }
  incr compared
  if {$diff > $tolerance} {
    miss [format "%s: model %.1f / %.1f ps, block %.1f / %.1f ps (max / min)" \
            $name $model_max $model_min $block_max $block_min]
  }
  if {$compared <= 12 || $diff > $tolerance} {
    puts [format "%-22s %10.1f %10.1f %10.1f %10.1f %10.1f" $name $model_max $block_max \
            $model_min $block_min $diff]
  }
}
if {$compared > 12} {
  puts "... [expr {$compared - 12}] more within the tolerance"
}
puts ""
puts [format "Compared %d outputs at %s; worst difference %.1f ps at %s (tolerance %.1f ps)" \
        $compared [string toupper $corner] $worst $worst_port $tolerance]
puts "Not compared: clk_div2_out, a clock; the wake, reset, scan and line inputs, which the\
      constraints bound by set_max_delay or hold constant in the func mode."
if {[llength $unclocked]} {
  puts "Not compared: [join $unclocked {, }], with an arc in the model and no clocked path in the\
        block, where a set_max_delay bounds it"
}
# One such output is known: scan_out[15] ends a chain in the clk_aon
# domain, and in the func mode only the clk_aon-to-core bound times it.
if {[llength [lmap name $unclocked { if {$name eq "scan_out\[15\]"} continue; set name }]]} {
  miss "outputs other than scan_out\[15\] have an arc in the model and no clocked path in the block"
}
if {$compared == 0} {
  miss "no output was compared"
}

# Inputs: the model may ask for more than the block (pessimistic), never for
# less by more than the tolerance
puts ""
puts [format "%-16s %11s %11s %11s %11s" input "model setup" "block setup" "model hold" "block hold"]
set inputs_compared 0
set setup_diffs {}
set hold_diffs {}
set block_holds {}
set unread_inputs {}
foreach name [lsort -dictionary $input_ports] {
  set in_model [dict exists $model_inputs $name]
  set in_block [dict exists $block_inputs $name]
  if {!$in_model && !$in_block} {
    lappend unread_inputs $name
    continue
  }
  if {!$in_block} {
    miss "input $name: an arc in the model and no register or macro check in the block"
    continue
  }
  if {!$in_model} {
    miss "input $name: register or macro checks in the block and no arc in the model"
    continue
  }
  lassign [dict get $model_inputs $name] model_setup model_hold
  lassign [dict get $block_inputs $name] block_setup block_hold
  incr inputs_compared
  lappend setup_diffs [expr {$model_setup - $block_setup}]
  lappend hold_diffs  [expr {$model_hold - $block_hold}]
  lappend block_holds $block_hold
  set optimistic [expr {max($block_setup - $model_setup, $block_hold - $model_hold)}]
  if {$optimistic > $tolerance} {
    miss [format "input %s: model setup %.1f / hold %.1f ps, block %.1f / %.1f ps" \
            $name $model_setup $model_hold $block_setup $block_hold]
  }
  if {$inputs_compared <= 8 || $optimistic > $tolerance} {
    puts [format "%-16s %11.1f %11.1f %11.1f %11.1f" $name $model_setup $block_setup $model_hold $block_hold]
  }
}
if {$inputs_compared > 8} {
  puts "... [expr {$inputs_compared - 8}] more"
}
if {[llength $unread_inputs]} {
  puts "Not compared: [join $unread_inputs {, }], with no check in the block nor arc in the model"
}
if {$inputs_compared == 0} {
  miss "no input was compared"
} else {
  set setup_diffs [lsort -real $setup_diffs]
  set hold_diffs  [lsort -real $hold_diffs]
  puts [format "Compared %d inputs at %s; model less block: setup %.1f to %.1f ps, hold %.1f to %.1f ps\
                (a negative figure is optimistic; tolerance %.1f ps)" $inputs_compared \
          [string toupper $corner] [lindex $setup_diffs 0] [lindex $setup_diffs end] \
          [lindex $hold_diffs 0] [lindex $hold_diffs end] $tolerance]
  set block_holds [lsort -real $block_holds]
  puts [format "The block's hold figures of these inputs run from %.1f to %.1f ps after the clk_core edge" \
          [lindex $block_holds 0] [lindex $block_holds end]]
}

if {[llength $failures]} {
  puts "VIEWS_CHECK FAIL: [llength $failures] items at [string toupper $corner]"
  exit 1
}
puts "VIEWS_CHECK PASS: [string toupper $corner]"
