# Timing of the APB domain and of the crossings between the clocks of a
# final top database, at SS and FF on extracted wires

set_thread_count $::env(APB_THREADS)
define_corners slow fast
foreach lib $::env(APB_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(APB_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(APB_ODB)
set ::clock_tree_built 1
read_sdc $::env(APB_SDC)
set_propagated_clock [all_clocks]
source $::env(APB_RC)
extract_parasitics -ext_model_file $::env(APB_RCX)
set out $::env(APB_DIR)
file mkdir $out
write_spef $out/extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/extracted.spef
}

# Paths into the APB domain, and each way between the clocks
set groups [list \
  apb "-to [list [get_clocks apb_clk]] -from [list [get_clocks apb_clk]]" \
  core_to_apb "-from [list [get_clocks core_clk]] -to [list [get_clocks apb_clk]]" \
  apb_to_core "-from [list [get_clocks apb_clk]] -to [list [get_clocks core_clk]]"]
set summary [open $out/summary.txt w]
foreach {name filter} $groups {
  foreach {kind corner} {max slow min fast min slow} {
    set file $out/${name}_${kind}_${corner}.txt
    report_checks -path_delay $kind -corner $corner {*}$filter -group_path_count 5 \
      -format full_clock_expanded -digits 1 > $file
    set paths [find_timing_paths -path_delay $kind -corner $corner {*}$filter -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts $summary [format "%s %s %s %.1f ps %s -> %s" $name [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
        [expr {1e12 * [$path slack]}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    } else {
      puts $summary "$name $kind $corner no path"
    }
  }
}

# Registers that the ECO added or rewired, by their data pins, and ports
# that it drives anew (APB_ENDPOINTS)
foreach name $::env(APB_ENDPOINTS) {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {![llength $pins]} {
    puts $summary "$name not in this database"
    continue
  }
  foreach {kind corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -to $pins -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts $summary [format "%s %s %s %.1f ps from %s" $name [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
        [expr {1e12 * [$path slack]}] [get_full_name [$path startpoint]]]
    } else {
      puts $summary "$name $kind $corner no path"
    }
  }
}

# rst_n through the core reset synchronizer's clear to the ports that it
# closes. The timer traces no path through a clear pin unless told to, so
# this is the delay alone, whatever the constraints say of it.
set sta_preset_clear_arcs_enabled 1
foreach port {seg_tready vin_ready} {
  if {![llength [get_ports -quiet $port]]} {
    continue
  }
  sta::with_output_to_variable report {
    report_checks -path_delay max -corner slow -from [get_ports rst_n] -to [get_ports $port] -digits 1
  }
  if {[regexp {(\S+)\s+[v^] rst_n \(in\)} $report -> start] && [regexp {(\S+)\s+data arrival time} $report -> end]} {
    puts $summary [format "rst_n to %s through the synchronizer's clear, slow: %.1f ps" $port [expr {$end - $start}]]
  } else {
    puts $summary "rst_n to $port through the synchronizer's clear, slow: no path"
  }
}
close $summary
