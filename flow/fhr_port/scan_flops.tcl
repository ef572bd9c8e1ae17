# Scan flops

# Swap each flop for its scan twin by hand, because swapMaster refuses a twin with two more pins
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set plain 0
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    incr plain
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L)$} $master_name -> size vt]} continue

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }

  # Tie SE to scan_en and loop QN to SI, so that each output carries a chain load until stitching
  [$flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$flop findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}
puts "Scan flops: $swapped of $plain flops swapped, [expr {$plain - $swapped}] left plain"

# List plain flops and check the clock gates
set gates 0
set gates_on_scan 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    puts "  plain: [$inst getName] ($master_name)"
  }
  if {[string match ICG* $master_name]} {
    incr gates
    if {[[$inst findITerm SE] getNet] eq $scan_enable} {
      incr gates_on_scan
    } else {
      puts "  clock gate [$inst getName] has its test enable off scan_en"
    }
  }
}
puts "Clock gates: $gates, $gates_on_scan with the test enable on scan_en"
