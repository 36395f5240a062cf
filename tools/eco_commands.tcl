# the layout program's own settings for repair inside an ECO, under the names that the ECO scripts use

# the change's few paths may take more area for their slack than a whole layout would: repair takes
# more rounds and pays up to 20 % of area for 1 % of the period
proc repair_with_area_for_period {} {
  set_opt_config -effort high -area_per_period 20
}
