# kit cells of the given names in every threshold voltage in use
proc vt_masters {names} {
  global vt_list
  set masters {}
  foreach name $names {
    foreach vt $vt_list {
      lappend masters ${name}_ASAP7_75t_$vt
    }
  }
  return $masters
}
