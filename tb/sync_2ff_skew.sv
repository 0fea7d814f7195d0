// Two-flop synchroniser model with a random late capture, standing in for rtl/sync_2ff.sv.
module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic        stage1;
  logic        stage2;
  int          late_limit;
  int          late_cycles;
  int          seed;
  string       name;
  logic [31:0] state;

  function automatic bit is_fabric(string path);
    string marker;
    marker = "u_ahb_regs";
    for (int index = 0; index + marker.len() <= path.len(); index++) begin
      if (path.substr(index, index + marker.len() - 1) == marker) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A change of the input may be taken up to late_limit edges late, at random. One edge
  // stands for a first stage that resolves to the old value, and a second for arrival skew
  // between two crossings that reaches a period of this clock. The register slave's
  // synchronisers run on hclk and take their own limit.
  initial begin
    name = $sformatf("%m");
    if (is_fabric(name)) begin
      if (!$value$plusargs("sync_late_fabric=%d", late_limit)) begin
        late_limit = 0;
      end
    end else if (!$value$plusargs("sync_late_core=%d", late_limit)) begin
      late_limit = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 32'h9E37_79B9 ^ 32'(seed);
    for (int index = 0; index < name.len(); index++) begin
      state = (state ^ 32'(name[index])) * 32'h0100_0193;
    end
    late_cycles = 0;
  end

  always @(posedge clk) begin
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    if (data_in !== stage1 && late_cycles < late_limit && state[0]) begin
      late_cycles = late_cycles + 1;
    end else begin
      late_cycles = 0;
      stage1 <= data_in;
    end
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
