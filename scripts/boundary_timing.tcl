# ONE CORNER
set corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]]
if {$corner ni {ss ff}} {
  error "CORNER must be ss or ff."
}
set ::lib_corners [list $corner]
source flow/common.tcl
foreach library [get_libs asap7sc7p5t_*] {
  if {![string match *_[string toupper $corner]_* [get_name $library]]} {
    utl::error FLW 70 "[get_name $library] is loaded for the $corner corner."
  }
}
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$out/views"}]
set table $::env(TABLE)
foreach path [list $::env(ODB) $views/evt_tile.spef $views/evt_tile.func.sdc] {
  if {![file isfile $path]} {
    utl::error FLW 71 "$path does not exist."
  }
}
read_db $::env(ODB)
read_spef $views/evt_tile.spef

# CONSTRAINTS
# Flat timing reads the func integration SDC without set_driving_cell, as the model was written.
set file [open $views/evt_tile.func.sdc]
set text [string map [list \\\n " "] [read $file]]
close $file
set work $views/work_$corner
file mkdir $work
set file [open $work/evt_tile.flat.sdc w]
puts $file [join [lsearch -all -inline -not -regexp [split $text \n] {^set_driving_cell }] \n]
close $file
set ::clock_tree_built 1
read_constraints $work/evt_tile.flat.sdc
# The SPEF is read again, since OpenSTA times a load that is set after the parasitics wrongly until they are read anew.
read_spef $views/evt_tile.spef

# PORT GROUPS
# Each port falls into exactly one group. scan_en and scan_mode are held by case analysis in func mode.
set groups {
  message_in  {msg_in_valid msg_in_head msg_in_class msg_in_data[*] msg_out_ready msg_out_credit[*]}
  message_out {msg_in_ready msg_in_credit[*] msg_out_valid msg_out_head msg_out_class msg_out_data[*]}
  memory_in   {mem_req_ready mem_req_credit mem_rsp_valid mem_rsp_head mem_rsp_data[*]}
  memory_out  {mem_req_valid mem_req_head mem_req_data[*] mem_rsp_ready mem_rsp_credit}
  cfg_phase   {cfg_phase}
  axi_in      {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*]
               axi_rready}
  axi_out     {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}
  scan_in     {scan_in[*] scan_en}
  scan_out    {scan_out[*]}
  test_mode   {scan_mode}
  tap_in      {tms tdi}
  tap_out     {tdo}
  reset       {rst_n trst_n}
  clock       {clk tck}
}
set group_of {}
dict for {group patterns} $groups {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {[dict exists $group_of $name]} {
      utl::error FLW 72 "$name is in groups [dict get $group_of $name] and $group."
    }
    dict set group_of $name $group
  }
}
foreach port [all_inputs] {
  if {![dict exists $group_of [get_full_name $port]]} {
    utl::error FLW 73 "[get_full_name $port] is in no port group."
  }
}
foreach port [all_outputs] {
  if {![dict exists $group_of [get_full_name $port]]} {
    utl::error FLW 73 "[get_full_name $port] is in no port group."
  }
}

# FIGURES
# The figures are those of a Liberty model: an input's setup is its data delay less the capture clock's latency plus
# the register's setup time, its hold the latency less the early data delay plus the hold time, and an output's delay
# counts from the launching clock edge at its port. Arrivals are read from the path itself, not from the path end,
# which adds the launch edge's cycle where clk launches into cfg_clk. cfg_clk is clk through the divider's gate, so
# its edges are given as clk's, where the model puts them.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc edge_name {clock transition} {
  set port [expr {$clock eq "cfg_clk" ? "clk" : $clock}]
  return "$port [expr {$transition in {rise ^} ? "rise" : "fall"}]"
}

proc keep {figures key value side} {
  if {![dict exists $figures $key] || ($side eq "max" ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
    dict set figures $key $value
  }
  return $figures
}

# Inputs are read a group at a time, since each search from a set of ports costs as much as a search of the whole
# tile. The worst paths into each endpoint are kept from several ports, and a port that is never among them is read
# alone.
proc input_figures {ports found_name} {
  upvar $found_name found
  foreach side {max min} {
    foreach path_end [find_timing_paths -from $ports -path_delay $side -group_path_count 1000000 \
                        -endpoint_path_count 8 -unique_paths_to_endpoint] {
      set edge [$path_end target_clk_edge]
      set path [$path_end path]
      set start [$path start_path]
      if {$edge eq "NULL" || abs([$path arrival]) > 1e-6 || abs([$start arrival]) > 1e-6} continue
      set data [expr {[$path arrival] - [$start arrival]}]
      set latency [$path_end target_clk_delay]
      set margin [$path_end margin]
      set value [ps [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]]
      set key [list [expr {$side eq "max" ? "setup" : "hold"}] [edge_name [get_name [$edge clock]] [$edge transition]]]
      set port [get_full_name [$start pin]]
      dict set found $port [keep [expr {[dict exists $found $port] ? [dict get $found $port] : {}}] $key $value max]
    }
  }
}

proc output_figures {port} {
  set found {}
  foreach side {max min} {
    foreach path_end [find_timing_paths -to $port -path_delay $side -group_path_count 10 -endpoint_path_count 10 \
                        -unique_paths_to_endpoint] {
      set start [[$path_end path] start_path]
      set arrival [[$path_end path] arrival]
      if {abs($arrival) > 1e-6 || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> clock mark]} continue
      set transition [expr {$mark eq "^" ? "rise" : "fall"}]
      set value [ps [expr {$arrival - [[sta::find_clock $clock] time $transition]}]]
      set found [keep $found [list "clock_to_output_$side" [edge_name $clock $transition]] $value $side]
    }
  }
  return $found
}

proc measure {} {
  set figures {}
  dict for {group patterns} $::groups {
    if {$group eq "clock"} continue
    set ports [get_ports $patterns]
    if {[get_property [lindex $ports 0] direction] eq "input"} {
      input_figures $ports figures
      foreach port $ports {
        if {![dict exists $figures [get_full_name $port]]} {
          input_figures $port figures
        }
      }
    } else {
      foreach port $ports {
        dict set figures [get_full_name $port] [output_figures $port]
      }
    }
    foreach port $ports {
      if {![dict exists $figures [get_full_name $port]]} {
        dict set figures [get_full_name $port] {}
      }
    }
  }
  return $figures
}

# Register clock latency, the early arrival for the least and the late one for the mean and the greatest
proc latencies {} {
  set found {}
  foreach {port clocks} {clk {clk cfg_clk} tck {tck}} {
    set early {}
    set late {}
    foreach clock $clocks {
      foreach pin [all_registers -clock $clock -clock_pins] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
      }
    }
    dict set found $port [list {latency_min} "$port rise"] [tcl::mathfunc::min {*}$early]
    dict set found $port [list {latency_mean} "$port rise"] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    dict set found $port [list {latency_max} "$port rise"] [tcl::mathfunc::max {*}$late]
  }
  return $found
}

# The derates of the SDC stay for the first pass and go for the second, since the model carries none.
set start [clock seconds]
set derated [dict merge [measure] [latencies]]
unset_timing_derate
set plain [dict merge [measure] [latencies]]

# TABLE
set file [open $table w]
puts $file [join {group port kind clock plain_ps derated_ps} \t]
set rows 0
foreach name [lsort -dictionary [dict keys $plain]] {
  set group [dict get $group_of $name]
  if {[dict size [dict get $plain $name]] == 0 && [dict size [dict get $derated $name]] == 0} {
    puts $file [join [list $group $name none "" "" ""] \t]
    continue
  }
  foreach key [lsort -unique [concat [dict keys [dict get $plain $name]] [dict keys [dict get $derated $name]]]] {
    set values {}
    foreach pass [list $plain $derated] {
      lappend values [expr {[dict exists $pass $name $key] ? [format %.3f [dict get $pass $name $key]] : "nan"}]
    }
    puts $file [join [concat [list $group $name] $key $values] \t]
    incr rows
  }
}
puts $file end
close $file
utl::info FLW 74 "Flat boundary timing at [string toupper $corner]: $rows figures of [dict size $plain] ports in\
  [expr {[clock seconds] - $start}] s, written to $table."
