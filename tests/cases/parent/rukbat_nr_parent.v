module rukbat_nr_parent (core_clk, hclk);
  input core_clk;
  input hclk;

  wire [63:0] amb_tdata;
  wire [63:0] out_tdata;
  wire [31:0] hwdata;
  wire [31:0] hrdata;
  wire amb_tready;
  wire out_tready;
  wire amb_state;
  wire ready_state;
  wire hwdata_state;
  wire amb_ready_seen;
  wire out_data_seen;
  wire hrdata_seen;
  wire amb_launch_clock;
  wire amb_ready_capture_clock;
  wire out_data_capture_clock;
  wire ready_launch_clock;
  wire hwdata_launch_clock;
  wire hrdata_capture_clock;

  // AMBIENT STREAM INPUT
  BUFx4_ASAP7_75t_R amb_launch_leaf (.A(core_clk), .Y(amb_launch_clock));
  DFFHQNx1_ASAP7_75t_R amb_launch (.CLK(amb_launch_clock), .D(amb_state), .QN(amb_state));
  BUFx4_ASAP7_75t_R amb_driver (.A(amb_state), .Y(amb_tdata[0]));
  BUFx4_ASAP7_75t_R amb_ready_capture_leaf (.A(core_clk), .Y(amb_ready_capture_clock));
  DFFHQNx1_ASAP7_75t_R amb_ready_capture (.CLK(amb_ready_capture_clock), .D(amb_tready), .QN(amb_ready_seen));

  // OUTPUT STREAM
  BUFx4_ASAP7_75t_R out_data_capture_leaf (.A(core_clk), .Y(out_data_capture_clock));
  DFFHQNx1_ASAP7_75t_R out_data_capture (.CLK(out_data_capture_clock), .D(out_tdata[0]), .QN(out_data_seen));
  BUFx4_ASAP7_75t_R ready_launch_leaf (.A(core_clk), .Y(ready_launch_clock));
  DFFHQNx1_ASAP7_75t_R ready_launch (.CLK(ready_launch_clock), .D(ready_state), .QN(ready_state));
  BUFx4_ASAP7_75t_R ready_driver (.A(ready_state), .Y(out_tready));

  // AHB-LITE
  BUFx4_ASAP7_75t_R hwdata_launch_leaf (.A(hclk), .Y(hwdata_launch_clock));
  DFFHQNx1_ASAP7_75t_R hwdata_launch (.CLK(hwdata_launch_clock), .D(hwdata_state), .QN(hwdata_state));
  BUFx4_ASAP7_75t_R hwdata_driver (.A(hwdata_state), .Y(hwdata[0]));
  BUFx4_ASAP7_75t_R hrdata_capture_leaf (.A(hclk), .Y(hrdata_capture_clock));
  DFFHQNx1_ASAP7_75t_R hrdata_capture (.CLK(hrdata_capture_clock), .D(hrdata[0]), .QN(hrdata_seen));

  rukbat_nr u_block (
    .core_clk   (core_clk),
    .amb_tdata  (amb_tdata),
    .amb_tready (amb_tready),
    .out_tdata  (out_tdata),
    .out_tready (out_tready),
    .hclk       (hclk),
    .hwdata     (hwdata),
    .hrdata     (hrdata)
  );
endmodule
