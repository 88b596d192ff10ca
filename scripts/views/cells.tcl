# Instances of a block that do logic, and its physical-only cells (taps, fill
# and decap) with their masters
proc count_cells {block} {
  set logic 0
  set physical 0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]} {
      incr physical
      if {[$master getName] ni $masters} { lappend masters [$master getName] }
    } else {
      incr logic
    }
  }
  return [list $logic $physical $masters]
}
