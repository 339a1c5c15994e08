set usage "tclsh scripts/scan_flush.tcl -top MODULE -chains FIRST-LAST -out FOLDER -liberty {LIBS} \[-models {FILES}\] NETLIST..."
set options [dict create -models {} -longest 1024 -window 64 -period 10]
set netlists {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {[string match -* $word]} {
    dict set options $word [lindex $argv [incr index]]
  } else {
    lappend netlists $word
  }
}
foreach required {-top -chains -out -liberty} {
  if {![dict exists $options $required] || ![llength $netlists]} {
    puts stderr "usage: $usage"
    exit 2
  }
}
set top [dict get $options -top]
set out [dict get $options -out]
lassign [split [dict get $options -chains] -] first last
file mkdir $out

# ports of the top module and the cells in use
set ports {}
set cells {}
set inside 0
foreach netlist $netlists {
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp "^\\s*module\\s+\\\\?(\\S+?)\\s*\\(" $line -> name]} {
      set inside [expr {$name eq $top}]
    } elseif {[regexp {^\s*endmodule} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*\\?([\w$]+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    }
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> cell]} {
      dict set cells $cell 1
    }
  }
  close $file
}
if {![llength $ports]} {
  puts stderr "no module $top with ports in $netlists"
  exit 2
}

# cell models from Liberty
# Integrated clock gates carry a state table that the reader cannot model, so they get the latch model below.
set script "read_liberty -ignore_miss_func [dict get $options -liberty]; delete ICG*; write_verilog -noattr $out/cells.v"
exec -ignorestderr yosys -q -p $script
set file [open $out/cells.v]
set modelled {}
foreach {-> name} [regexp -all -inline {\nmodule\s+(\w+)} "\n[read $file]"] {
  dict set modelled $name 1
}
close $file
set extra [open $out/extra_cells.v w]
foreach cell [dict keys $cells] {
  if {[dict exists $modelled $cell]} continue
  if {[string match ICG* $cell]} {
    puts $extra "module $cell (output GCLK, input ENA, input SE, input CLK);"
    puts $extra "  reg enable;"
    puts $extra "  always_latch if (!CLK) enable = ENA | SE;"
    puts $extra "  assign GCLK = CLK & enable;"
    puts $extra "endmodule"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    puts $extra "module $cell;"
    puts $extra "endmodule"
  } else {
    close $extra
    puts stderr "no model for $cell"
    exit 2
  }
}
close $extra

# testbench
set longest [dict get $options -longest]
set window [dict get $options -window]
set cycles [expr {$longest + $window + 1}]
set half [expr {[dict get $options -period] / 2.0}]
set tb [open $out/scan_flush_tb.sv w]
puts $tb "`timescale 1ns/1ps"
puts $tb "module scan_flush_tb;"
puts $tb "  localparam int FIRST = $first;"
puts $tb "  localparam int LAST = $last;"
puts $tb "  localparam int LONGEST = $longest;"
puts $tb "  localparam int WINDOW = $window;"
puts $tb "  localparam int CYCLES = $cycles;"
set connections {}
set clocks {}
foreach port $ports {
  lassign $port direction range name
  puts $tb "  logic $range $name;"
  lappend connections "    .$name\($name\)"
  if {$direction eq "input" && $name in {clk apb_pclk}} {
    lappend clocks $name
  }
}
puts $tb "  logic \[CYCLES-1:0\] stimulus \[LAST+1\];"
puts $tb "  logic \[CYCLES-1:0\] response \[LAST+1\];"
puts $tb ""
puts $tb "  $top dut ("
puts $tb [join $connections ",\n"]
puts $tb "  );"
puts $tb ""
foreach clock $clocks {
  puts $tb "  initial $clock = 1'b0;"
  puts $tb "  always #$half $clock = ~$clock;"
}
puts $tb ""
puts $tb "  initial begin"
puts $tb "    int failed;"
foreach port $ports {
  lassign $port direction range name
  if {$direction ne "input" || $name in $clocks} continue
  switch -glob $name {
    scan_en - test_mode { puts $tb "    $name = '1;" }
    *_n - *presetn { puts $tb "    $name = '1;" }
    default { puts $tb "    $name = '0;" }
  }
}
puts $tb "    for (int chain = FIRST; chain <= LAST; chain++)"
puts $tb "      for (int cycle = 0; cycle < CYCLES; cycle++)"
puts $tb "        stimulus\[chain\]\[cycle\] = \$urandom_range(1, 0);"
puts $tb ""
puts $tb "    // drive and sample on the falling edge, between the shifts"
puts $tb "    for (int cycle = 0; cycle < CYCLES; cycle++) begin"
puts $tb "      @(negedge [lindex $clocks 0]);"
puts $tb "      for (int chain = FIRST; chain <= LAST; chain++) begin"
puts $tb "        response\[chain\]\[cycle\] = scan_out\[chain\];"
puts $tb "        scan_in\[chain\] = stimulus\[chain\]\[cycle\];"
puts $tb "      end"
puts $tb "    end"
puts $tb ""
puts $tb "    // Every scan flop inverts, so a chain of L flops returns the pattern L cycles later, inverted when L is odd."
puts $tb "    failed = 0;"
puts $tb "    for (int chain = FIRST; chain <= LAST; chain++) begin"
puts $tb "      int length;"
puts $tb "      length = 0;"
puts $tb "      for (int delay = 1; delay <= LONGEST && length == 0; delay++) begin"
puts $tb "        bit match;"
puts $tb "        match = 1;"
puts $tb "        for (int cycle = delay; cycle < delay + WINDOW; cycle++)"
puts $tb "          if (response\[chain\]\[cycle\] !== (stimulus\[chain\]\[cycle - delay\] ^ delay\[0\]))"
puts $tb "            match = 0;"
puts $tb "        if (match)"
puts $tb "          length = delay;"
puts $tb "      end"
puts $tb "      if (length == 0) begin"
puts $tb "        \$display(\"FAIL chain %0d: the pattern does not come out\", chain);"
puts $tb "        failed++;"
puts $tb "      end else begin"
puts $tb "        \$display(\"PASS chain %0d: %0d flops\", chain, length);"
puts $tb "      end"
puts $tb "    end"
puts $tb "    if (failed) begin"
puts $tb "      \$display(\"SCAN FLUSH FAIL: %0d chains\", failed);"
puts $tb "      \$fatal(1);"
puts $tb "    end"
puts $tb "    \$display(\"SCAN FLUSH PASS\");"
puts $tb "    \$finish;"
puts $tb "  end"
puts $tb "endmodule"
close $tb

set list [open $out/files.f w]
foreach file [concat [list $out/cells.v $out/extra_cells.v] [dict get $options -models] $netlists [list $out/scan_flush_tb.sv]] {
  puts $list [file normalize $file]
}
close $list
puts "scan flush: $out/files.f, top scan_flush_tb, chains $first to $last"
