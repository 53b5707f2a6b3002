source flow/settings.tcl
source $::env(FANOUT_HOOK)

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design talc_fcap

# ENDPOINTS THAT MAY SEE THE ASSERTION
# The reset inputs clear the first two stages of each reset synchronizer at
# any time. Whatever those stages reach without passing a flop sees the
# assertion at no known time, so it must be a single bit that is right on
# either side of an edge: a ready output, an output valid flop, an error
# flag or response bit of the register port, or the synchronizer's own
# chain. A bundle that must load together never appears here.
set allowed {
  u_rst_*.stages*
  {u_rst_*.hold\[0\]*}
  hdr_in_tready
  fill_ready
  s_axil_awready
  s_axil_wready
  s_axil_arready
  u_egress.u_tx.out_valid*
  u_egress.u_tx.beat1_due*
  u_miss_tracker.miss_req_valid*
  u_csr.aw_head_error_q*
  u_csr.aw_tail_error_q*
  u_csr.ar_head_error_q*
  u_csr.ar_tail_error_q*
  u_csr.request_error_q*
  u_csr.b_error_q*
  u_csr.r_error_q*
  u_csr.bvalid_q*
  u_csr.rvalid_q*
  u_csr.lite_stop_q*
}

set passed 0
set failed 0
foreach sync {u_rst_main u_rst_lite} {
  # The tie cells on the first stage's D and on the stages' set pins take
  # the first stage's name, so only the flops count.
  set stages [get_cells -quiet -filter "ref_name =~ DFF*" "$sync.stages*"]
  if {[llength $stages] != 2} {
    puts "FAIL $sync: [llength $stages] asynchronously cleared stages found, 2 expected"
    incr failed
    continue
  }
  set outputs [get_pins -of_objects $stages -filter "direction == output"]
  set endpoints {}
  foreach object [fanout_endpoints $outputs] {
    set name [get_full_name $object]
    regsub {/[^/]+$} $name {} name
    lappend endpoints $name
  }
  set endpoints [lsort -unique $endpoints]
  set faults {}
  foreach name $endpoints {
    set known 0
    foreach pattern $allowed {
      if {[string match $pattern $name]} {
        set known 1
        break
      }
    }
    if {!$known} {
      lappend faults $name
    }
  }
  if {![llength $endpoints]} {
    puts "FAIL $sync: its stages reach nothing, so the netlist is not the one this check expects"
    incr failed
  } elseif {[llength $faults]} {
    puts "FAIL $sync: the asynchronous assertion reaches [llength $faults] endpoints outside the list, of [llength $endpoints]"
    foreach name [lrange $faults 0 19] {
      puts "  $name"
    }
    incr failed
  } else {
    puts "PASS $sync: [llength $endpoints] endpoints, all on the list"
    foreach name $endpoints {
      puts "  $name"
    }
    incr passed
  }
}
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
