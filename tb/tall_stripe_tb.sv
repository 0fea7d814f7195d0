// Testbench of rukbat_nr on one stripe of 2,049 lines, so that the output reaches row 2048.
module tall_stripe_tb;

  localparam int LINES = 2049;
  localparam int BEATS = 128;            // beats a line

  localparam logic [11:0] ADDRESS_CTRL         = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] ADDRESS_STRIPE_LINES = 12'h014;

  // CLOCKS
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_SETTLE_NS = 0.6;

  real    core_period_ns = 0.889;
  real    core_high_ns = 0.444;
  real    core_settle_ns = 0.2;
  logic   core_clk = 1'b0;
  logic   hclk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   hresetn = 1'b0;
  longint core_cycles = 0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.889;
    end
    core_high_ns = $rtoi(core_period_ns * 500.0) / 1000.0;
    core_settle_ns = (core_period_ns - core_high_ns) / 2.0;
    forever begin
      #(core_period_ns - core_high_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    #(0.37);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // DUT
  logic        amb_tvalid = 1'b0;
  logic        amb_tready;
  logic [63:0] amb_tdata = '0;
  logic        amb_tlast = 1'b0;
  logic        amb_tuser = 1'b0;
  logic        flash_tvalid = 1'b0;
  logic        flash_tready;
  logic [63:0] flash_tdata = '0;
  logic        flash_tlast = 1'b0;
  logic        flash_tuser = 1'b0;
  logic        out_tvalid;
  logic        out_tready = 1'b1;
  logic [63:0] out_tdata;
  logic        out_tlast;
  logic        out_tuser;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  rukbat_nr dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .amb_tvalid   (amb_tvalid),
    .amb_tready   (amb_tready),
    .amb_tdata    (amb_tdata),
    .amb_tlast    (amb_tlast),
    .amb_tuser    (amb_tuser),
    .flash_tvalid (flash_tvalid),
    .flash_tready (flash_tready),
    .flash_tdata  (flash_tdata),
    .flash_tlast  (flash_tlast),
    .flash_tuser  (flash_tuser),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_tdata    (out_tdata),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'd2),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // ERRORS
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // The stripe takes 768 x 3 cycles a line at nine lanes, and the watchdog allows a third more
  longint watchdog_cycles = longint'(LINES + 20) * 768 * 4 + 100000;

  always begin : watchdog
    @(negedge core_clk);
    core_cycles++;
    if (core_cycles > watchdog_cycles || error_count >= 20) begin
      fail($sformatf("stopped after %0d core cycles", core_cycles));
      finish_bench();
    end
  end

  // PIXELS
  // With the reset tables every weight is zero and the output is the ambient centre. Row 2048
  // differs from row 0 in every pixel.
  function automatic logic [9:0] pixel(int row, int column);
    return 10'((column * 7 + row * 13 + (row >> 6) * 29) ^ (row >> 2));
  endfunction

  function automatic logic [63:0] beat_data(int row, int beat);
    logic [63:0] data;
    data = '0;
    for (int k = 0; k < 6; k++) begin
      data[10 * k +: 10] = pixel(row, 6 * beat + k);
    end
    return data;
  endfunction

  // STREAM SOURCES
  // Both inputs always valid, each at its own pace
  bit sources_on = 0;
  int amb_index = 0;
  int flash_index = 0;

  bit amb_accept = 0;
  bit flash_accept = 0;

  always begin : ambient_source
    @(negedge core_clk);
    if (amb_tvalid && amb_accept) begin
      amb_index++;
    end
    amb_tvalid = sources_on && amb_index < LINES * BEATS;
    amb_tdata = beat_data(amb_index / BEATS, amb_index % BEATS);
    amb_tlast = amb_index % BEATS == BEATS - 1;
    amb_tuser = amb_index == 0;
    #(core_settle_ns);
    amb_accept = amb_tready;
  end

  always begin : flash_source
    @(negedge core_clk);
    if (flash_tvalid && flash_accept) begin
      flash_index++;
    end
    flash_tvalid = sources_on && flash_index < LINES * BEATS;
    flash_tdata = beat_data(flash_index / BEATS, flash_index % BEATS);
    flash_tlast = flash_index % BEATS == BEATS - 1;
    flash_tuser = flash_index == 0;
    #(core_settle_ns);
    flash_accept = flash_tready;
  end

  // OUTPUT MONITOR
  // Outputs are judged from the release of the core reset on
  bit checks_on = 0;
  int out_index = 0;

  always begin : output_monitor
    @(negedge core_clk);
    #(core_settle_ns);
    if (checks_on && out_tvalid && out_tready) begin
      if (out_index >= LINES * BEATS) begin
        fail($sformatf("output beat %0d after the %0d of the stripe", out_index, LINES * BEATS));
      end else if (out_tdata != beat_data(out_index / BEATS, out_index % BEATS)
                   || out_tlast != (out_index % BEATS == BEATS - 1) || out_tuser != (out_index == 0)) begin
        fail($sformatf("output line %0d beat %0d: data %016h last %0b user %0b, expected %016h last %0b user %0b",
                       out_index / BEATS, out_index % BEATS, out_tdata, out_tlast, out_tuser,
                       beat_data(out_index / BEATS, out_index % BEATS), out_index % BEATS == BEATS - 1,
                       out_index == 0));
      end
      out_index++;
    end
  end

  // AHB-LITE MASTER
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    #(HCLK_SETTLE_NS);
    if (!hreadyout || hresp) begin
      fail($sformatf("%s of 0x%03h not completed with OKAY", write ? "write" : "read", address));
    end
    read_data = hrdata;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1, address, data, ignored);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_transfer(0, address, 32'd0, data);
    if ((data & mask) != expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected,
                     mask));
    end
  endtask

  // MAIN
  initial begin : main
    longint end_cycle;
    repeat (24) @(negedge core_clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checks_on = 1;
    repeat (8) @(negedge core_clk);

    // Reset tables with the tall height
    ahb_write(ADDRESS_STRIPE_LINES, LINES);
    ahb_write(ADDRESS_CTRL, 32'h3);
    sources_on = 1;

    while (out_index < LINES * BEATS) begin
      @(negedge core_clk);
    end
    end_cycle = core_cycles;
    repeat (4000) @(negedge core_clk);
    if (out_index != LINES * BEATS) begin
      fail($sformatf("%0d output beats, expected %0d", out_index, LINES * BEATS));
    end
    ahb_expect(ADDRESS_IRQ_STATUS, 32'h3, 32'h1, "stripe done");
    ahb_expect(ADDRESS_STATUS, 32'h1F, 32'h0, "status after the stripe");
    ahb_expect(ADDRESS_CTRL, 32'h3, 32'h1, "COMMIT taken");
    $display("%0d lines in %0d core cycles, %0d beats a line checked", LINES, end_cycle, BEATS);
    finish_bench();
  end

endmodule
