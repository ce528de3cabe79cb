set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SWAP FLOPS
# The platform's scan_replace fails on ASAP7, so every DFFHQN becomes the
# SDFH of the same drive here. Both have only QN, so outputs keep their polarity.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan flop for $master"
  }
  # swapMaster needs equal pin lists, so the scan flop is a new instance
  # that takes over the old one's nets and name.
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# CHECK
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
utl::info FLW 903 "scan replacement: $swapped flops swapped, $plain other sequential cells left"
if {$plain > 0} {
  utl::error FLW 904 "$plain flops have no scan twin"
}
