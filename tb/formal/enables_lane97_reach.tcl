# Clock-gated registers as enable registers, for a run of one clock edge a step

set top [lindex $argv 0]
yosys cd $top

proc listed {args} {
  set names {}
  foreach line [split [yosys tee -q -s result.string select -list {*}$args] "\n"] {
    if {$line ne ""} {
      lappend names [regsub {^[^/]*/} $line ""]
    }
  }
  return $names
}

# Such a run ignores every clock, so a register behind a gate would load at every step. Each
# one is moved to the clock with its gate's GATE input as enable, which holds while scan_en
# is low.
foreach latch [listed w:*.u_cell.enabled] {
  set gate [string range $latch 0 end-8]
  set gated [list w:$gate.enabled %co1:+\[B\] t:\$logic_and %i %co1:+\[Y\] %co1:+\[CLK\] t:\$dff %i]
  foreach flop [listed {*}$gated] {
    yosys chtype -set \$dffe $flop
    yosys setparam -set EN_POLARITY 1 $flop
    yosys connect -port $flop EN $gate.GATE
    yosys connect -port $flop CLK clk

    # The reset in the first step reaches a gated register only through its gate, so one with
    # an asynchronous reset starts at its reset value, which is zero in the lane
    if {[listed $flop %co1:+\[Q\] %co1:+\[B\] t:\$mux %i \$auto\$async2sync* %i] ne ""} {
      yosys setundef -zero -init $flop
    }
  }
}

yosys cd ..
