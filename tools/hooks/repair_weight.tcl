# how much cell area a repair may spend for one percent of the period
proc repair_weight {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}
