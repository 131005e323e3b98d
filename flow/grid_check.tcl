# Every supply net must be one connected grid from its pins to every cell
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
