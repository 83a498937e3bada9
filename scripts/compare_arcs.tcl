# Arcs of the Liberty model of one corner against the block's own timing, or the document of both corners

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "compare_arcs: $name is not set"
  }
  return $::env($name)
}

proc file_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Port, edge of the block, check, clock of the model, clock of the timer. The AXI port counts from
# clk_div2, which is declared inside the block, so write_timing_model gives it no arc unless the
# views are written with the AXI arcs, which relate it to clk_root.
set arcs {
  {tx_in_data[0] west setup clk_root clk_root present}
  {tx_in_data[0] west hold clk_root clk_root present}
  {pt_in_data[0] west setup clk_root clk_root present}
  {dac_out_data[0] east output clk_root clk_root present}
  {pt_out_data[0] east output clk_root clk_root present}
  {obs_in_data[8] north setup clk_obs clk_obs present}
  {obs_in_data[8] north hold clk_obs clk_obs present}
}
# A scan input has a func arc to clk_root only where its chain's first flop is clocked by clk_root:
# the model writer relates no arc to clk_div2 or clk_div4. The row takes scan_in[4], as the views of
# release 1.0 did, or else the lowest chain that starts on a clk_root flop (the scan chain file).
proc scan_sample {file} {
  set starts [dict create]
  foreach line [split [file_text $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || ![string is integer -strict [lindex $line 0]] ||
        ![string is integer -strict [lindex $line 1]]} {
      error "compare_arcs: unread line in $file: $line"
    }
    lassign $line chain position instance domain
    if {$position == 0} {
      dict set starts $chain $domain
    }
  }
  if {[dict exists $starts 4] && [dict get $starts 4] eq "clk_root"} {
    return 4
  }
  foreach chain [lsort -integer [dict keys $starts]] {
    if {[dict get $starts $chain] eq "clk_root"} {
      return $chain
    }
  }
  error "compare_arcs: no chain in $file starts on a clk_root flop"
}
if {![info exists ::env(ARCS_DOC)]} {
  lappend arcs [list "scan_in\[[scan_sample [setting ARCS_CHAINS]]\]" south setup clk_root clk_root present]
}
if {[info exists ::env(ARCS_AXI)] && $::env(ARCS_AXI) ne ""} {
  lappend arcs {axi_wdata[0] south setup clk_root clk_div2 present} {axi_wdata[0] south hold clk_root clk_div2 present} \
    {axi_awaddr[15] south setup clk_root clk_div2 present} {axi_rdata[0] south output clk_root clk_div2 present} \
    {irq south output clk_root clk_div2 present}
} else {
  lappend arcs {axi_wdata[0] south setup axi_aclk axi_aclk absent} {axi_rdata[0] south output axi_aclk axi_aclk absent}
}

# Text of the group that opens at the first brace after start
proc group_at {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set at $open} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $open $at]
        }
      }
    }
  }
  error "compare_arcs: unbalanced group at $start"
}

proc numbers {text} {
  return [split [string map {" " ""} $text] ,]
}

# Linear interpolation in a one-axis table, clamped to its ends
proc interpolate {axis values x} {
  if {$x <= [lindex $axis 0]} {
    return [lindex $values 0]
  }
  for {set at 1} {$at < [llength $axis]} {incr at} {
    set x1 [lindex $axis $at]
    if {$x <= $x1 || $at == [llength $axis] - 1} {
      set x0 [lindex $axis $at-1]
      set y0 [lindex $values $at-1]
      set y1 [lindex $values $at]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# The model's value of an arc (worst of rise and fall), or "" where it has none
proc model_value {library port check clock load} {
  set start [string first "pin(\"$port\")" $library]
  if {$start < 0} {
    error "compare_arcs: the model has no pin $port"
  }
  set body [group_at $library $start]
  set type [dict get {setup setup_rising hold hold_rising output rising_edge} $check]
  set found {}
  set at 0
  while {[set at [string first "timing()" $body $at]] >= 0} {
    set timing [group_at $body $at]
    incr at [string length $timing]
    if {![regexp "related_pin : \"$clock\";" $timing] || ![regexp "timing_type : $type;" $timing]} continue
    if {$check eq "output"} {
      foreach table {cell_rise cell_fall} {
        set pattern [string cat $table {\([^)]*\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)}]
        if {![regexp $pattern $timing -> axis values]} {
          error "compare_arcs: $port has no $table table"
        }
        lappend found [interpolate [numbers $axis] [numbers $values] $load]
      }
    } else {
      foreach table {rise_constraint fall_constraint} {
        if {[regexp [string cat $table {\(scalar\) \{\s*values\("([^"]*)"\)}] $timing -> value]} {
          lappend found $value
        }
      }
    }
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$found]
}

proc macro_on {path} {
  foreach pin [$path pins] {
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && [regexp {^fake} [$cell name]]} {
      return 1
    }
  }
  return 0
}

# The timer's value of an arc in the model's terms: the setup or hold margin of the worst register
# against the clock's edge at its port, or the clock-to-output delay. Uncertainty stays out, as in
# the model.
proc timer_value {port check clock} {
  set side [expr {$check eq "hold" ? "min" : "max"}]
  if {$check eq "output"} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
      -group_path_count 1]
  }
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set path [$end path]
  set data [expr {[$path arrival] - [[$path start_path] arrival]}]
  if {$check eq "output"} {
    set value [$end data_arrival_time]
  } elseif {$check eq "setup"} {
    set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
  } else {
    set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
  }
  return [list [expr {$value * 1e12}] [macro_on $path]]
}

# A simple reStructuredText table
proc rst_table {headers rows} {
  set widths [lmap header $headers { string length $header }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $headers] $rows] {
    lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

proc tsv_rows {files} {
  set rows {}
  foreach file $files {
    set text [string trim [file_text $file]]
    if {$text eq ""} {
      error "compare_arcs: $file is empty"
    }
    foreach line [split $text \n] {
      lappend rows [split $line \t]
    }
  }
  return $rows
}

proc ps {value} {
  return [format %+.1f $value]
}

# Words of a list as in a sentence: a, b and c
proc spoken {words} {
  if {[llength $words] < 2} {
    return [join $words]
  }
  return "[join [lrange $words 0 end-1] {, }] and [lindex $words end]"
}

# A paragraph broken into lines of at most 120 characters
proc wrap {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 120} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

proc optional {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Model QA rows, and the paragraphs that explain them
proc qa_section {file} {
  set names {axi_in "AXI inputs" axi_out "AXI outputs, irq" west "west inputs" east "east outputs"
    north "north input"}
  set rows {}
  set tolerance ""
  foreach row [tsv_rows $file] {
    lassign $row corner class check ports model flat bare difference credit outside tolerance
    lappend rows [list $corner [dict get $names $class] $check $ports [format %+.1f $model] [format %+.1f $flat] \
      [ps $difference] [format %.1f $credit] [format %.1f [expr {max($outside, 0)}]]]
  }
  set table [rst_table {Corner Class Check Ports "Model (ps)" "Flat (ps)" "Difference (ps)" "Credit (ps)" \
    "Outside (ps)"} $rows]
  set lead [wrap "``make models-qa`` times a small top level (tests/cases/harness_top.v) that holds one block, the\
    registers of an AXI bridge on its axi_aclk and a register on one port of each other class, with every block\
    input driven through BUFx4_ASAP7_75t_R. It is timed once with the block as its Liberty models, the late one and\
    the early one for the min analysis, under the SoC constraints of the Sardoal-DPD integration notes (section\
    Liberty models), and once flat with the block's netlist, SPEF and own clocks, each corner in a session of its\
    own. Neither run has derates or uncertainty, because the models are written without them. The flat run reads the\
    SPEF under the instance and then the block's input port nets once more, rooted at the harness's drivers\
    (scripts/harness_spef.tcl), because a port net read under the instance starts at the port, and a driver outside\
    the block would time it without the wire between the pin and the first cell inside. The table gives the worst\
    slack of each class and check in both runs and their difference."]
  set rule [wrap "A Liberty model parts the clock paths at its pins, so the timer can't give reconvergence credit\
    for the clock path that the bridge's axi_aclk shares with the AXI registers inside the block. The credit column\
    is the largest credit that the flat run gives in the class, and the model may be pessimistic by up to that much.\
    Beyond it the tolerance is $tolerance ps on either side. The model's checks are scalars taken with no driver at\
    the port, while the bridge's buffer brings its own transition, which moves the first gate inside, and the model's\
    output tables count the port's own wire in their load axis, which makes an output slightly early. A port passes\
    when its model slack lies between the flat slack without the credit and with it, widened by the tolerance, and\
    the outside column gives how far the worst port lies beyond that range. ``make models-qa-bad`` shows that a model\
    without one AXI arc fails."]
  return "Model QA\n--------\n\n$lead\n\n$table\n\n$rule\n"
}

proc write_document {file tables checks tolerance run} {
  set slack_rows {}
  foreach row [tsv_rows $checks] {
    lassign $row mode corner side fresh signed difference
    lappend slack_rows [list $mode $corner $side [format %+.3f $fresh] [format %+.3f $signed] [format %.3f $difference]]
  }
  set arc_rows {}
  set estimates 0
  foreach row [tsv_rows $tables] {
    lassign $row corner port edge check clock model timed bare macro load
    set arc [expr {$check eq "output" ? "$clock to $port" : "$port $check to $clock"}]
    if {$model eq ""} {
      lappend arc_rows [list $corner $arc $edge "no arc" "" "" "" ""]
      continue
    }
    set note ""
    if {$macro} {
      set note estimate
      incr estimates
    }
    lappend arc_rows [list $corner $arc $edge [format %.1f $model] [format %.1f $timed] [ps [expr {$model - $timed}]] \
      [format %.1f $bare] $note]
  }

  set corners [string toupper [optional ARCS_CORNERS "ss ff"]]
  set modes [optional ARCS_MODES "func shift"]
  set model_modes [optional ARCS_MODEL_MODES ""]
  set axi [optional ARCS_AXI ""]
  set extended [expr {$corners ne "SS FF" || $modes ne "func shift" || $model_modes ne "" || $axi ne ""}]

  set name [optional ARCS_NAME sardoal_dpd]
  set func_name [optional ARCS_FUNC_NAME $name]
  set title [optional ARCS_TITLE "Sardoal-DPD hand-off views"]
  set target [expr {[info exists ::env(ARCS_TARGET)] ? $::env(ARCS_TARGET) : "views-doc"}]
  set source [expr {[info exists ::env(ARCS_SOURCE)] ? $::env(ARCS_SOURCE) : "the routed\nblock after the hold ECO"}]

  if {!$extended} {
    set intro "[wrap "The hand-off set of ``sardoal_dpd`` is written by ``make views`` from the database that sign-off\
      judged, [string map {\n { }} $source]. It holds the GDS, the abstract LEF, the gate netlist, one SPEF, a Liberty port\
      timing model at SS and at FF, the SDC of the modes ``func`` and ``shift`` at each of the two corners, and the order of\
      the scan chains."]

=============================== ==========================================================================================
File                            Contents
=============================== ==========================================================================================
sardoal_dpd.gds                 routed layout
sardoal_dpd.lef                 abstract: outline, pins, routing obstructions
sardoal_dpd.v                   gate netlist of that database, with the scan chains stitched
sardoal_dpd.spef                parasitics of the routed block, the same extraction that sign-off times at every corner
sardoal_dpd_ss.lib, _ff.lib     port timing models, each written in a session with that corner alone
sardoal_dpd_MODE_CORNER.sdc     stand-alone constraints of ``func`` and ``shift`` at SS and FF
sardoal_dpd_scan_chains.txt     chain, position, register and clock domain of every scan flop
=============================== =========================================================================================="
    set models ""
    set closing "The model counts the block's own output wire in its load axis, so at the port's load it is faster than the timer by
the delay of that wire's load. The AXI4-Lite port has no arcs, because it is timed from clk_div2 and axi_aclk, which
are generated inside the block. Until the models carry it, the AXI port must be timed with the netlist, the SPEF and the
SDC."
  } else {
    set mode_words [lmap mode $modes { string cat ``$mode`` }]
    set lowered [string tolower $corners]
    set extra ""
    set files [list [list $name.gds "routed layout"] [list $name.lef "abstract: outline, pins, routing obstructions"] \
      [list $name.v "gate netlist of that database, with the scan chains stitched"] \
      [list $name.spef "parasitics of the routed block, the same extraction that sign-off times at every corner"] \
      [list "${func_name}_[join $lowered {.lib, _}].lib" \
        "port timing models of mode ``func``, each written in a session with that corner alone"]]
    foreach mode $model_modes {
      append extra ", a model of mode ``$mode`` at each corner"
      lappend files [list "${name}_${mode}_CORNER.lib" "port timing models of mode ``$mode``, one a corner"]
    }
    lappend files [list ${name}_MODE_CORNER.sdc "stand-alone constraints of [spoken $mode_words] at [spoken $corners]"] \
      [list ${name}_scan_chains.txt "chain, position, register and clock domain of every scan flop"]
    set intro "[wrap "The hand-off set of ``sardoal_dpd`` is written by ``make views`` from the database that sign-off\
      judged, [string map {\n { }} $source]. It holds the GDS, the abstract LEF, the gate netlist, one SPEF, a Liberty\
      port timing model of mode ``func`` at [spoken $corners]$extra, the SDC of the modes [spoken $mode_words] at each\
      corner, and the order of the scan chains."]\n\n[rst_table {File Contents} $files]"
    set models ""
    if {$axi ne ""} {
      append models \n[wrap "The func models also carry the AXI4-Lite port and irq. OpenSTA's model writer relates a\
        port only to a clock that is declared on a port of the block, and clk_div2 is declared on the divider gates\
        inside it, so with the func constraints alone the AXI port gets no arc and axi_aclk gets arcs from itself. Each\
        func model is therefore written twice in one session, once with the func constraints and once after clk_div2 and\
        axi_aclk are deleted, when clk_root reaches the AXI registers and the axi_aclk pin through the divider gate. The\
        AXI and irq pins come from the second model with every arc related to clk_root, and axi_aclk gets one\
        combinational arc from clk_root that carries the clock to the pin. Before the clocks are deleted the session\
        requires every register behind the AXI port and irq to be on clk_div2. The SoC declares axi_aclk as a\
        generated clock on the pin and sets a multicycle path on the AXI port (Sardoal-DPD integration notes, section\
        Liberty models). The AXI rows below compare the arcs related to clk_root with the timer's view against clk_div2."]\n
    }
    foreach mode $model_modes {
      append models \n[wrap "The models of mode ``$mode`` are written in the same way from the delivered SDC of the mode\
        without its boundary driver, after axi_aclk is deleted, so every arc is related to the mode's clock and\
        axi_aclk follows it through a combinational arc."]\n
    }
    set closing "The model counts the block's own output wire in its load axis, so at the port's load it is faster than the timer by
the delay of that wire's load."
    if {$axi eq ""} {
      append closing " [wrap "The AXI4-Lite port has no arcs, because it is timed from clk_div2 and axi_aclk, which are\
        generated inside the block. The AXI port must be timed with the netlist, the SPEF and the SDC."]"
    }
  }
  set text [subst {.. Generated by make $target (scripts/compare_arcs.tcl) from the views of run $run; do not edit.

$title
[string repeat = [string length $title]]

$intro

Constraints
-----------

Each SDC file reads into a timer with the netlist, the SPEF and the Liberty of its corner, and needs nothing else.
It is written by the timer from the mode's own constraints, so every figure is a number and every object a name. The
port budgets count from the clock arrival at one named register, the one nearest the mean arrival of its clock, and that
register is not the same at SS and at FF. This is why there is one file for each mode and corner. The clocks are
propagated in the file. Sign-off also times recovery, removal and clock gating checks, which are timer settings rather
than constraints (in OpenSTA, ``sta_recovery_removal_checks_enabled`` and ``sta_gated_clock_checks_enabled``).

The kit's clock-gate cells carry the condition ``(ENA) + (!ENA * SE)`` on their clock arc. With it, OpenSTA passes no
clock through the divider gates in shift mode and the registers behind them go untimed, so we time with copies of the
kit's sequential Liberty that leave the condition out, as sign-off does. An integrator who times the netlist must do
the same.

The boundary driver of the func files sits under a guard. A session that sets ``::sardoal_timing_view`` before it reads
the file leaves the driver out, which is how the Liberty models are written, because the integrator's own driver comes on
top.

``make views-check`` reads each file in a fresh ``sta`` session and compares the worst slack with sign-off's figure for
the same mode and corner. The check also has the timer write the constraints back and requires them to be the lines
that it held after the mode's own SDC. The tolerance is $tolerance ps. The SPEF is sign-off's extraction, the Liberty
is the same as sign-off's and the reference registers are the ones that sign-off picks, so only the rounding of the
written figures to 1 fs can differ.

[rst_table {Mode Corner Check "Fresh session (ps)" "Sign-off (ps)" "Difference (ps)"} $slack_rows]

Liberty models
--------------

The models come from OpenSTA's ``write_timing_model`` with the func constraints of the corner. The table compares
arcs at each edge of the block with the timer's view of the same paths in the routed netlist. An input's value is the
setup or hold margin of its worst register against the clock's edge at the clock port, and an output's value is the
delay from that edge to the port at the SDC's load of 5 fF, read from the model's table. Uncertainty is left out of
both. The model is written without the derates of the SDC, so the timer figures are given with the derates, as sign-off
times them, and without. The difference is the model's value less the derated timer figure.
$models
[rst_table {Corner Arc Edge "Liberty (ps)" "Timer (ps)" "Difference (ps)" "Timer, no derates (ps)" Note} $arc_rows]

$closing
}]
  if {$estimates} {
    append text "\nRows marked estimate pass through an SRAM macro, whose Liberty is typical only, so they are estimates.\n"
  } else {
    append text "\nNone of these paths passes through an SRAM macro. Paths that do are estimates, since the macros' Liberty is\ntypical only.\n"
  }
  if {[optional ARCS_QA ""] ne ""} {
    append text \n[qa_section [setting ARCS_QA]]
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts "compare_arcs: $file"
}

if {[info exists ::env(ARCS_DOC)]} {
  write_document [setting ARCS_DOC] [setting ARCS_TABLES] [setting ARCS_CHECKS] [setting ARCS_TOLERANCE] \
    [setting ARCS_RUN]
  exit
}

set failures 0
set corner [setting ARCS_CORNER]
set library [file_text [setting ARCS_MODEL]]
set sdc_file [setting ARCS_SDC]
set sdc_lines [split [file_text $sdc_file] \n]

foreach file [setting ARCS_LIBERTY] {
  read_liberty $file
}
read_verilog [setting ARCS_NETLIST]
link_design sardoal_dpd

# The model's own constraints: no boundary driver
set ::sardoal_timing_view 1
read_sdc $sdc_file
read_spef [setting ARCS_SPEF]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc port_load {lines port} {
  set needle "\[get_ports \{$port\}\]"
  foreach line $lines {
    set tail [string range $line [expr {[string length $line] - [string length $needle]}] end]
    if {[string first "set_load -pin_load " $line] == 0 && $tail eq $needle} {
      regexp {^set_load -pin_load (\S+) } $line -> load
      return $load
    }
  }
  return ""
}

set rows {}
foreach arc $arcs {
  lassign $arc port edge check clock timer_clock expect
  set load ""
  if {$check eq "output" && [set load [port_load $sdc_lines $port]] eq ""} {
    puts "FAIL $corner $port: no set_load in $sdc_file"
    incr failures
    continue
  }
  set model [model_value $library $port $check $clock $load]
  if {($model eq "") != ($expect eq "absent")} {
    puts "FAIL $corner $port $check $clock: the model's arc is [expr {$model eq {} ? {missing} : {present}}]"
    incr failures
    continue
  }
  if {$model eq ""} {
    puts "INFO $corner $port $check $clock: no arc in the model"
    lappend rows [list $corner $port $edge $check $clock {} {} 0 $load $timer_clock]
    continue
  }
  set timed [timer_value $port $check $timer_clock]
  if {![llength $timed]} {
    puts "FAIL $corner $port $check $clock: the timer finds no path"
    incr failures
    continue
  }
  lappend rows [list $corner $port $edge $check $clock $model {*}$timed $load $timer_clock]
}

# The model is written without derates, so the same arcs are timed again without them.
unset_timing_derate
set channel [open [setting ARCS_OUT] w]
foreach row $rows {
  lassign $row corner port edge check clock model timed macro load timer_clock
  set bare ""
  if {$model ne ""} {
    set bare [lindex [timer_value $port $check $timer_clock] 0]
    puts [format "INFO %s %s %s %s: model %.1f ps, timer %.1f ps, timer without derates %.1f ps%s" \
      $corner $port $check $clock $model $timed $bare [expr {$macro ? " (through a macro)" : ""}]]
  }
  puts $channel [join [list $corner $port $edge $check $clock $model $timed $bare $macro $load] \t]
}
close $channel

exit [expr {$failures > 0}]
