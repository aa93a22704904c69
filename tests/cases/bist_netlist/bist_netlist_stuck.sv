config bist_netlist_stuck;
  design work.bist_netlist_tb;
  default liblist work;
  // state macro of lane 1
  instance bist_netlist_tb.dut.\lane_slice[1].u_lane.state_ram.u_macro  use work.bist_stuck_macro;
endconfig
