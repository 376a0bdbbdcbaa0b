set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $out/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# Stages before the clock tree work at SS alone. From the tree on, a script sets lib_corners to {ss ff} before sourcing
# this file, so that repair sees both corners. The SRAMs have one view, read at both.
source $platform/liberty_suppressions.tcl
if {![info exists ::lib_corners]} {
  set ::lib_corners {ss}
}
if {[llength $::lib_corners] > 1} {
  define_corners {*}$::lib_corners
}
foreach corner $::lib_corners {
  set corner_option [expr {[llength $::lib_corners] > 1 ? [list -corner $corner] : {}}]
  set tag [string toupper $corner]
  # Standard cells go first, so the session keeps their ps and fF units ahead of the macros' ns and pF.
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
      read_liberty {*}$corner_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] 0]
    }
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x128.lib
}

# Reads an SDC and stops on any name in it that matches nothing.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 1 "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

# Stops on unconstrained endpoints, unclocked registers, loops and other setup faults. check_setup also lists endpoints
# whose only paths start at an asynchronous input under set_max_delay, so those are kept if a path to them is timed.
# Only the asynchronous resets may go without an input delay.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
  set log [string trim [utl::redirectStringEnd]]

  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set endpoints [string trim [utl::redirectStringEnd]]
  foreach pin [lrange [split $endpoints \n] 1 end] {
    set pin [string trim $pin]
    if {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]] == 0} {
      append log "\nunconstrained endpoint $pin"
    }
  }

  utl::redirectStringBegin
  check_setup -verbose -no_input_delay
  set inputs [string trim [utl::redirectStringEnd]]
  foreach port [lrange [split $inputs \n] 1 end] {
    if {[string trim $port] ni {rst_n trst_n}} {
      append log "\n[string trim $port] has no input delay"
    }
  }

  if {[string trim $log] ne ""} {
    utl::error FLW 2 "check_setup is not clean:\n[string trim $log]"
  }
}

# Stops on any supply pin that is on no net.
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 3 "[llength $open] supply pins are unconnected, first: [lrange $open 0 9]"
  }
}
