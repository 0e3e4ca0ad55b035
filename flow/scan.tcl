# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan: no net scan_en"
}

# Keep synchronizer stages off the chains, since each must feed only the next stage.
set excluded $::env(SCAN_EXCLUDE)

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    incr kept
    continue
  }

  # Replace with the scan flop of the same drive and threshold, under the same name
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_loop"]
  }
  [$scan_flop findITerm QN] connect $output

  # Hold shift enable on scan_en and loop the scan input back until the chains are stitched
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

utl::info FLW 902 "scan: $swapped flops swapped to SDFH, $kept synchronizer flops kept"
