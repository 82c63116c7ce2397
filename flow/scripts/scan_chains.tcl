# Scan stitching by placement, shared by both levels
# SDFH has only QN, and SI takes the QN net of the flop before it, so every stage inverts: a chain
# carries its data inverted once per flop. The report gives each chain's length and parity.

set block [ord::get_db_block]

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  return $flops
}

# Serpentine order: bands of one height, x alternating from band to band
proc serpentine {flops band_height direction} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
  }
  set band_order [lsort -integer [dict keys $bands]]
  if {$direction eq "south"} {
    set band_order [lreverse $band_order]
  }
  set ordered {}
  set eastwards 1
  foreach band $band_order {
    set sort [expr {$eastwards ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -integer $sort -index 1 [dict get $bands $band]]
    set eastwards [expr {!$eastwards}]
  }
  return $ordered
}

proc qn_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $output connect $net
  }
  return $net
}

# Stitch chains, a dict of scan port index to its flops in order, and free the swap's ties
# scan_out keeps the output buffer that synthesis put behind its tie, which moves to the last
# flop's QN net. A port that the tie drives straight is moved to that net.
proc stitch_chains {chains} {
  set block [ord::get_db_block]
  set tie_nets {}
  set scan_enable [[$block findBTerm scan_en] getNet]
  dict for {chain insts} $chains {
    foreach inst $insts {
      foreach pin {SI SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          dict set tie_nets [$net getName] $net
        }
      }
      set enable [$inst findITerm SE]
      $enable disconnect
      $enable connect $scan_enable
    }
  }

  set report {}
  dict for {chain insts} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $insts {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [qn_net $inst]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set drivers {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1} {
      error "scan stitch: scan_out\[$chain\] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      $port disconnect
      $port connect $previous
      dict set tie_nets [$port_net getName] $port_net
    } else {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set old_net [$iterm getNet]
          $iterm disconnect
          $iterm connect $previous
          if {$old_net ne "NULL"} {
            dict set tie_nets [$old_net getName] $old_net
          }
        }
      }
    }

    set length [llength $insts]
    lappend report [list $chain $length [expr {$length % 2 ? "inverted" : "true"}] \
      [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  }

  # Tie cells left without loads
  set removed 0
  dict for {name net} $tie_nets {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          incr removed
        }
      }
      odb::dbNet_destroy $net
    }
  }

  puts "scan stitch: [dict size $chains] chains, $removed tie cells removed"
  foreach line $report {
    puts [format "scan chain %d: %d flops, scan_out %s, first %s, last %s" {*}$line]
  }
  return $report
}
