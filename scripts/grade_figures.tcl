# Port classes and observation FIFO synchronizers of one corner, under the constraints that SARDOAL_GRADE picks

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL ? inputs: $name is not set"
    exit 1
  }
  return $::env($name)
}

set corner [setting FIGURES_CORNER]
set grade [setting SARDOAL_GRADE]
set odb_file [setting FIGURES_ODB]
set spef_file [setting FIGURES_SPEF]
set sdc_file [setting FIGURES_SDC]
set out_file [setting FIGURES_OUT]
file delete -force $out_file

proc stop {figure reason} {
  puts "FAIL $::corner $figure: $reason"
  puts "grade_figures: stopped at $::corner"
  exit 1
}

foreach path [concat $odb_file $spef_file $sdc_file [setting FIGURES_LIBERTY]] {
  if {![file readable $path]} {
    stop inputs "no readable file $path"
  }
}

# Design, extraction and constraints in sign-off's order
suppress_message STA 1212
if {[catch {
  foreach path [setting FIGURES_LIBERTY] {
    read_liberty $path
  }
  read_db $odb_file
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
  source [file join [file dirname [info script]] annotation_check.tcl]
  set unannotated [annotation_failures]
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} message]} {
  stop "reading the design" $message
}
if {[llength $unannotated]} {
  foreach line [lrange $unannotated 0 19] {
    puts "FAIL $corner parasitics: $line"
  }
  stop parasitics "[llength $unannotated] failures of the annotation of $spef_file on $odb_file"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set handle [open $out_file w]
puts $handle [join [list session $corner $grade [file normalize $odb_file] [file normalize $spef_file]] \t]
foreach clock [all_clocks] {
  puts $handle [join [list clock [get_name $clock] [format %.3f [get_property $clock period]]] \t]
}

# Port classes, as in the grade's timing study
set inputs [dict create \
  tx_in [get_ports {tx_in_data* tx_in_valid}] \
  pt_in [get_ports {pt_in_data* pt_in_valid}] \
  obs_in [get_ports {obs_in_data* obs_in_valid}] \
  axi_in [get_ports -filter "direction == input" axi_*]]
set outputs [dict create \
  dac_out [get_ports {dac_out_data* dac_out_valid}] \
  pt_out [get_ports {pt_out_data* pt_out_valid}] \
  axi_out [concat [get_ports -filter "direction == output" {axi_a*ready axi_w* axi_b* axi_r*}] [get_ports irq]]]

foreach {direction classes} [list from $inputs to $outputs] {
  dict for {class ports} $classes {
    if {![llength $ports]} {
      close $handle
      stop $class "no ports"
    }
    set line [list port $class [llength $ports]]
    foreach side {max min} {
      set ends [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        close $handle
        stop $class "no constrained path for [expr {$side eq "max" ? "setup" : "hold"}]"
      }
      set worst ""
      foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      set port [get_property $worst [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]
      lappend line [ps [$worst slack]] [get_full_name $port]
    }
    puts $handle [join $line \t]
    puts "grade_figures: $corner $class setup [lindex $line 3] ps, hold [lindex $line 5] ps"
  }
}

# Each synchronizer's worst bit: the launch from the first flop's clock pin to the second flop's
# data pin with sign-off's derates, and the second flop's setup. The capture clock arrival less the
# launch clock arrival is recorded beside them.
foreach sync {u_obs_fifo/u_wr_pointer_sync u_obs_fifo/u_rd_pointer_sync u_obs_fifo/u_overflow_sync} {
  set first [get_cells -quiet $sync/sync_stage1*]
  set second [get_cells -quiet $sync/q*]
  if {![llength $first] || [llength $first] != [llength $second]} {
    close $handle
    stop $sync "[llength $first] first and [llength $second] second flops"
  }
  set ends [find_timing_paths -from $first -to $second -path_delay max -group_path_count 100 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] != [llength $second]} {
    close $handle
    stop $sync "[llength $ends] paths between the stages, want [llength $second]"
  }
  set worst ""
  foreach end $ends {
    set points [get_property $end points]
    set start [[lindex $points 0] pin]
    set clock_pin ""
    foreach pin [lreverse [[$end path] pins]] {
      if {$pin eq $start} {
        break
      }
      set clock_pin $pin
    }
    if {$clock_pin eq "" || [$clock_pin instance] ne [$start instance]} {
      close $handle
      stop $sync "no clock pin on the path from [get_full_name $start]"
    }
    set launch [[sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max] arrival]
    set clock_to_output [expr {[[lindex $points 0] arrival] - $launch}]
    set data [expr {[$end data_arrival_time] - $launch}]
    set setup [$end margin]
    set skew [expr {[$end target_clk_delay] - $launch}]
    set used [expr {$data + $setup}]
    if {$worst eq "" || $used > [lindex $worst 0]} {
      set worst [list $used [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
        [ps $clock_to_output] [ps $data] [ps $setup] [ps $skew] [get_full_name $start]]
    }
  }
  puts $handle [join [list sync $sync [llength $ends] {*}[lrange $worst 1 end]] \t]
  puts "grade_figures: $corner $sync, [llength $ends] bits, clock to output [lindex $worst 3] ps, data [lindex $worst 4] ps,\
    setup [lindex $worst 5] ps, skew [lindex $worst 6] ps"
}

puts $handle end
close $handle
puts "grade_figures: done at $corner"
