foreach name {LAYOUT_DEF LAYOUT_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set; give LAYOUT_DEF and LAYOUT_LEFS (technology first)"
    exit 1
  }
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL setup: no design in $::env(LAYOUT_DEF)"
  exit 1
}

# SLVT may take at most 28% of the cells at each level (Threshold voltage, in the specification).
set slvt_share_max 0.28

# count by flavour
# The flavour is the suffix of the kit's cell name (_ASAP7_75t_SL). Taps, endcaps, fill and decaps
# are physical cells and are not counted, and a cell of no known flavour fails the check.
set counts [dict create SLVT 0 LVT 0 RVT 0 SRAM 0]
set unknown {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                            ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} continue
  set name [$master getName]
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_SRAM$} { dict incr counts SRAM }
    default { dict set unknown $name 1 }
  }
  incr total
}

if {[dict size $unknown]} {
  puts "FAIL vt_share: cells of no known flavour: [lrange [lsort [dict keys $unknown]] 0 9]"
  exit 1
}
if {!$total} {
  puts "FAIL vt_share: the layout holds no standard cells"
  exit 1
}

set slvt [dict get $counts SLVT]
set share [expr {double($slvt) / $total}]
set flavours [join [lmap flavour {LVT SLVT RVT SRAM} {
  if {[dict get $counts $flavour]} { list $flavour [dict get $counts $flavour] } else continue
}] ", "]
set text [format "SLVT %.2f%% (%d of %d cells: %s), at most %.0f%%" \
  [expr {100 * $share}] $slvt $total $flavours [expr {100 * $slvt_share_max}]]
if {$share > $slvt_share_max} {
  puts "FAIL vt_share: $text"
  exit 1
}
puts "PASS vt_share: $text"
