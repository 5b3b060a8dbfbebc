# every logic cell swapped to its SLVT flavour
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(INV|BUF|NAND|NOR|AND|OR|AO|OA|XOR|XNOR)\w*_ASAP7_75t_[LR]$} $name]} {
    set master [$db findMaster [regsub {_[LR]$} $name _SL]]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
