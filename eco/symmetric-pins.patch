Final drop, frozen top pins. The pin placer follows the netlist, so the drop's top floorplan
copies every signal pin of the base's floorplan DEF (BASE_PINS_DEF) in database units instead of
placing the key and header pins again.

--- a/flow/scc/floorplan.tcl
+++ b/flow/scc/floorplan.tcl
@@ -138,7 +138,61 @@
 set m6_pitch [expr {[[[ord::get_db_tech] findLayer M6] getPitch] / double($dbu)}]
 set tracks [expr {($spine_high - $spine_low) / $m4_pitch + ($spine_high - $spine_low) / $m6_pitch}]
 set spacing [expr {max(1, int($tracks / (1.1 * [llength $east_pins])))}]
-place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance $spacing -min_distance_in_tracks
+if {![info exists ::env(BASE_PINS_DEF)] || $::env(BASE_PINS_DEF) eq ""} {
+  place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance $spacing -min_distance_in_tracks
+} else {
+  # The final drop takes every signal pin from the base's floorplan, because the pin placer follows
+  # the netlist and would move the key and header pins. Shapes are copied in database units, since
+  # place_pin rounds a centre of odd width.
+  set base_def $::env(BASE_PINS_DEF)
+  set pin_file [open $base_def]
+  set section 0
+  set statement {}
+  set copied {}
+  while {[gets $pin_file line] >= 0} {
+    if {!$section} {
+      if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units] && $units != $dbu} {
+        fail "$base_def has $units units a micron, the design $dbu"
+      }
+      set section [regexp {^\s*PINS\s} $line]
+      continue
+    }
+    if {[regexp {^\s*END\s+PINS} $line]} break
+    append statement " " $line
+    if {![string match "*;*" $line]} continue
+    if {[regexp {\+\s*SPECIAL} $statement]} {
+      set statement {}
+      continue
+    }
+    if {![regexp {^\s*-\s+(\S+)} $statement -> name]
+        || ![regexp {\+\s*(FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*N\s} $statement -> status pin_x pin_y]} {
+      fail "a pin of $base_def could not be read: [string trim $statement]"
+    }
+    set bterm [$block findBTerm $name]
+    if {$bterm eq "NULL"} {
+      fail "$base_def has pin $name, which the netlist lacks"
+    }
+    foreach bpin [$bterm getBPins] {
+      odb::dbBPin_destroy $bpin
+    }
+    set bpin [odb::dbBPin_create $bterm]
+    foreach {-> layer x0 y0 x1 y1} [regexp -all -inline {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement] {
+      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
+        [expr {$pin_x + $x0}] [expr {$pin_y + $y0}] [expr {$pin_x + $x1}] [expr {$pin_y + $y1}]
+    }
+    # DEF writes the database status FIRM as FIXED
+    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
+    lappend copied $name
+    set statement {}
+  }
+  close $pin_file
+  foreach bterm [$block getBTerms] {
+    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $copied} {
+      fail "$base_def has no pin for [$bterm getName]"
+    }
+  }
+  puts "flow: [llength $copied] pins copied from $base_def"
+}
 
 # spine regions
 # Each group of top logic is fenced to a box whose width follows the plan and whose height follows from
--- a/mk/top.mk
+++ b/mk/top.mk
@@ -11,7 +11,8 @@
 $(TOP)/synth/scc.v: $(TOP)/synth.sum
 	$(call synthesize,scc,$@,flow/scc/func.sdc,$(TOP_RTL))
 
-$(eval $(call layout_stage,scc,floorplan,$(TOP)/synth/scc.v $(SLICE_VIEW_FILES),flow/scc/pdn.tcl flow/scc/bumps.tcl flow/scan/swap.tcl))
+$(eval $(call layout_stage,scc,floorplan,$(TOP)/synth/scc.v $(SLICE_VIEW_FILES),flow/scc/pdn.tcl flow/scc/bumps.tcl flow/scan/swap.tcl $(BASE_PINS_DEF)))
+$(TOP)/floorplan.odb: export BASE_PINS_DEF := $(BASE_PINS_DEF)
 $(eval $(call layout_stage,scc,place,$(TOP)/floorplan.odb,flow/scan/stitch.tcl))
 $(eval $(call layout_stage,scc,cts,$(TOP)/place.odb,))
 $(eval $(call layout_stage,scc,route,$(TOP)/cts.odb,))
