// Self-checking testbench of rukbat_nr against the cases of the reference model.
module rukbat_nr_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL         = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] ADDRESS_STRIPE_LINES = 12'h014;
  localparam logic [11:0] ADDRESS_SPATIAL      = 12'h100;
  localparam logic [11:0] ADDRESS_RANGE        = 12'h200;

  localparam logic [31:0] STATUS_CORE_RESET    = 32'h1;
  localparam logic [31:0] STATUS_STRIPE_ACTIVE = 32'h2;
  localparam logic [31:0] STATUS_COPY_PENDING  = 32'h4;
  localparam logic [31:0] STATUS_FRAME_ERROR   = 32'h8;
  localparam logic [31:0] STATUS_DISARMED      = 32'h10;
  localparam logic [31:0] IRQ_STRIPE_DONE      = 32'h1;
  localparam logic [31:0] IRQ_FRAME_ERROR      = 32'h2;

  localparam int TABLE_WORDS = 93;

  // CASE FORMAT, AS WRITTEN BY model/gen_cases.py
  localparam int STEP_PROGRAM      = 1;
  localparam int STEP_RUN          = 2;
  localparam int STEP_CORE_RESET   = 3;
  localparam int STEP_FABRIC_RESET = 4;
  localparam int STEP_BOTH_RESETS  = 5;
  localparam int STEP_REARM        = 6;

  localparam int KIND_COMPLETE  = 0;
  localparam int KIND_BROKEN    = 1;
  localparam int KIND_ABANDONED = 2;

  localparam int HEIGHT_STRIPES = 7;    // heights case, stripes before those with a slow last row

  localparam int MAX_BEATS    = 32768;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_STRIPES  = 256;
  localparam int MAX_SETS     = 32;
  localparam int MAX_STEPS    = 512;
  localparam int MAX_XFERS    = 512;

  // CLOCKS AND RESETS
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_SETTLE_NS = 0.6;

  real    core_period_ns = 0.889;
  real    core_high_ns = 0.444;
  real    core_low_ns = 0.445;
  real    core_settle_ns = 0.2;
  logic   core_clk = 1'b0;
  logic   hclk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   hresetn = 1'b0;
  longint core_cycles = 0;
  longint watchdog_cycles = 64'd50_000_000;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.889;
    end
    core_high_ns = $rtoi(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    core_settle_ns = core_low_ns / 2.0;
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // The fabric clock starts off the core clock's edges, so the phases drift through each other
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
  logic        out_tready = 1'b0;
  logic [63:0] out_tdata;
  logic        out_tlast;
  logic        out_tuser;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  // One slave on the bus, so the bus ready is its own
  assign hready = hreadyout;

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
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // CASE DATA
  string       test_name = "workload";
  int          seed = 1;
  logic [67:0] amb_beats [MAX_BEATS];
  logic [67:0] flash_beats [MAX_BEATS];
  logic [67:0] out_beats [MAX_BEATS];
  logic [31:0] segment_words [1 + 4 * MAX_SEGMENTS];
  logic [31:0] stripe_words [1 + 5 * MAX_STRIPES];
  logic [31:0] table_words [1 + TABLE_WORDS * MAX_SETS];
  logic [31:0] step_words [1 + 4 * MAX_STEPS];
  int          stripe_count = 0;
  int          step_count = 0;
  int          step_index = 0;
  string       case_name = "";

  task automatic load_case(string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "amb.hex"}, amb_beats);
    $readmemh({folder, "flash.hex"}, flash_beats);
    $readmemh({folder, "out.hex"}, out_beats);
    $readmemh({folder, "segments.hex"}, segment_words);
    $readmemh({folder, "stripes.hex"}, stripe_words);
    $readmemh({folder, "tables.hex"}, table_words);
    $readmemh({folder, "steps.hex"}, step_words);
    stripe_count = int'(stripe_words[0]);
    step_count = int'(step_words[0]);
    if (stripe_count > MAX_STRIPES || step_count > MAX_STEPS || segment_words[0] > MAX_SEGMENTS) begin
      fail($sformatf("case %s is larger than the bench's tables", name));
    end
    if (stripe_count == 0 || step_count == 0) begin
      fail($sformatf("case %s has no steps or no output", name));
    end
    $display("case %s: %0d steps, %0d output stripes", name, step_count, stripe_count);
  endtask

  function automatic int stripe_start(int stripe);
    return int'(stripe_words[1 + 5 * stripe]);
  endfunction

  function automatic int stripe_lines(int stripe);
    return int'(stripe_words[2 + 5 * stripe]);
  endfunction

  function automatic int stripe_height(int stripe);
    return int'(stripe_words[3 + 5 * stripe]);
  endfunction

  function automatic int stripe_kind(int stripe);
    return int'(stripe_words[4 + 5 * stripe]);
  endfunction

  function automatic int stripe_least(int stripe);
    return int'(stripe_words[5 + 5 * stripe]);
  endfunction

  function automatic int step_code(int step);
    return int'(step_words[1 + 4 * step]);
  endfunction

  function automatic int step_argument(int step);
    return int'(step_words[2 + 4 * step]);
  endfunction

  function automatic int step_stripes(int step);
    return int'(step_words[3 + 4 * step]);
  endfunction

  function automatic int step_flags(int step);
    return int'(step_words[4 + 4 * step]);
  endfunction

  // ERRORS
  int error_count = 0;
  bit bench_over = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR test=%s at %0.3f ns: %s", test_name, $realtime, message);
    end
  endfunction

  task automatic finish_bench();
    if (!bench_over) begin
      bench_over = 1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL test=%s: %0d errors", test_name, error_count);
      end
      $finish;
    end
  endtask

  always begin : watchdog
    @(negedge core_clk);
    core_cycles++;
    if (core_cycles > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d core cycles, at step %0d of the case", core_cycles, step_index));
      finish_bench();
    end
    if (error_count >= 20) begin
      finish_bench();
    end
  end

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h2545_F491 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // CORE RESET CHECKS
  bit checks_enabled = 0;
  int reset_low_edges = 0;
  int release_edges = 0;
  int reset_length_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
      release_edges <= 0;
    end else begin
      if (reset_low_edges != 0) begin
        reset_length_edges <= reset_low_edges;
      end
      reset_low_edges <= 0;
      release_edges <= release_edges + 1;
    end
  end

  // A fall of core_rst_n on a core_clk edge may reach the counter above before or after the design
  // takes that edge, so such a reset is counted one edge short and its first edge is not judged.
  realtime core_edge_time = -1.0;
  realtime reset_fall_time = -1.0;
  bit      reset_on_edge = 0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    if (reset_fall_time == $realtime) begin
      reset_on_edge = 1;
    end
  end

  always @(negedge core_rst_n) begin
    reset_fall_time = $realtime;
    reset_on_edge = core_edge_time == $realtime;
  end

  function automatic int core_reset_edges();
    if (core_rst_n) begin
      return 0;
    end
    return reset_low_edges - int'(reset_on_edge);
  endfunction

  // In test mode the reset leaves the core as core_rst_n rises, two edges earlier than through
  // the synchroniser, so the ports stay quiet for one edge after the release instead of three
  function automatic bit core_ports_quiet_required();
    if (!core_rst_n) begin
      return core_reset_edges() >= 1;
    end
    return release_edges >= 1 && release_edges <= (test_mode ? 1 : 3) && reset_length_edges >= 3;
  endfunction

  function automatic bit core_reset_near();
    return !core_rst_n || release_edges <= 3;
  endfunction

  // STREAM SOURCES
  // Each input sends the segments pushed to it, with optional gaps, a start delay and a hold.
  int   source_segment_start [2][MAX_SEGMENTS];
  int   source_segment_count [2][MAX_SEGMENTS];
  int   source_pushed [2] = '{0, 0};
  int   source_popped [2] = '{0, 0};
  int   source_remaining [2] = '{0, 0};
  bit   source_offered [2] = '{0, 0};
  int   source_gap_percent [2] = '{0, 0};
  int   source_gap_min [2] = '{1, 1};
  int   source_gap_max [2] = '{1, 1};
  int   source_start_delay [2] = '{0, 0};
  bit   source_hold [2] = '{0, 0};
  bit   source_abort = 0;
  longint source_taken_cycle [2] = '{0, 0};
  logic [31:0] source_random [2] = '{32'h9E37_79B9, 32'h7F4A_7C15};
  logic source_ready [2];

  assign source_ready[0] = amb_tready;
  assign source_ready[1] = flash_tready;

  function automatic logic [67:0] input_beat(int source, int index);
    return (source == 0) ? amb_beats[index] : flash_beats[index];
  endfunction

  function automatic bit sources_idle();
    for (int source = 0; source < 2; source++) begin
      if (source_pushed[source] != source_popped[source] || source_remaining[source] != 0 || source_offered[source]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  for (genvar source = 0; source < 2; source++) begin : sources
    int          index = 0;
    int          gap = 0;
    int          delay = 0;
    bit          accepted = 0;
    logic [67:0] beat = '0;

    always begin
      @(negedge core_clk);
      if (source_abort) begin
        source_offered[source] = 0;
        source_remaining[source] = 0;
        source_popped[source] = source_pushed[source];
        accepted = 0;
        gap = 0;
      end else begin
        if (source_offered[source] && accepted) begin
          source_offered[source] = 0;
          index++;
          source_remaining[source]--;
        end
        if (!source_offered[source] && source_remaining[source] == 0
            && source_popped[source] != source_pushed[source]) begin
          index = source_segment_start[source][source_popped[source] % MAX_SEGMENTS];
          source_remaining[source] = source_segment_count[source][source_popped[source] % MAX_SEGMENTS];
          source_popped[source]++;
          delay = source_start_delay[source];
        end
        if (!source_offered[source] && source_remaining[source] > 0 && !source_hold[source]) begin
          if (delay > 0) begin
            delay--;
          end else if (gap > 0) begin
            gap--;
          end else begin
            source_offered[source] = 1;
            source_random[source] = xorshift(source_random[source]);
            if (source_random[source] % 100 < 32'(source_gap_percent[source])) begin
              gap = source_gap_min[source]
                    + int'((source_random[source] >> 8) % 32'(source_gap_max[source] - source_gap_min[source] + 1));
            end
          end
        end
      end
      // Data and markers are junk in the gaps of a segment, and still once it has been sent
      if (source_offered[source]) begin
        beat = input_beat(source, index);
      end else if (source_remaining[source] > 0) begin
        source_random[source] = xorshift(source_random[source]);
        beat = {2'b00, source_random[source][1:0], source_random[source], ~source_random[source]};
      end
      if (source == 0) begin
        amb_tvalid = source_offered[source];
        amb_tdata = beat[63:0];
        amb_tlast = beat[64];
        amb_tuser = beat[65];
      end else begin
        flash_tvalid = source_offered[source];
        flash_tdata = beat[63:0];
        flash_tlast = beat[64];
        flash_tuser = beat[65];
      end
      #(core_settle_ns);
      accepted = source_ready[source];
      if (source_offered[source] && accepted) begin
        source_taken_cycle[source] = core_cycles;
      end
    end
  end

  // OUTPUT MONITOR
  int          sink_mode = 0;                // 0 always ready, 1 random runs of ready and not ready
  bit          sink_hold = 0;
  int          sink_high_max = 40;
  int          sink_low_max = 400;
  logic [31:0] sink_random = 32'h1F12_3BB5;
  int          sink_run = 0;
  bit          sink_state = 0;
  int          monitor_stripe = 0;
  int          monitor_beat = 0;
  int          monitor_total = 0;
  int          mismatches = 0;
  longint      line_end_cycle [64];
  realtime     line_end_time [64];
  realtime     stripe_end_time [MAX_STRIPES];
  longint      stripe_end_cycle [MAX_STRIPES];
  bit          held_valid = 0;
  logic [65:0] held_beat = '0;
  bit          markers_cleared = 0;          // two edges of a core reset and no beat offered since
  bit          data_kept = 0;                // one edge of a core reset and no beat offered since
  logic [63:0] kept_data = '0;
  bit          stripe_end_taken = 0;         // the last beat of a complete stripe goes on the coming edge
  bit          output_idle = 0;              // no beat or pixel on its way since the end of a stripe
  bit          previous_valid = 0;           // out_tvalid, the beat and output_idle one and two samples back
  logic [65:0] previous_beat = '0;
  bit          previous_idle = 0;
  bit          earlier_valid = 0;
  bit          earlier_idle = 0;

  function automatic string describe_beat(logic [65:0] beat);
    return $sformatf("data %016h last %0b user %0b", beat[63:0], beat[64], beat[65]);
  endfunction

  function automatic void report_mismatch(logic [65:0] got, logic [65:0] expected);
    int line;
    int beat_in_line;
    string pixel;
    mismatches++;
    if (mismatches > 5) begin
      if (mismatches == 6) begin
        fail("further output mismatches are not listed");
      end
      return;
    end
    line = monitor_beat / 128;
    beat_in_line = monitor_beat % 128;
    pixel = "";
    for (int k = 5; k >= 0; k--) begin
      if (got[10 * k +: 10] != expected[10 * k +: 10]) begin
        pixel = $sformatf(", pixel x=%0d y=%0d expected %0d got %0d", 6 * beat_in_line + k, line,
                          expected[10 * k +: 10], got[10 * k +: 10]);
      end
    end
    if (got[63:60] != 4'd0) begin
      pixel = {pixel, ", bits 63:60 are not zero"};
    end
    fail($sformatf("output stripe %0d (H=%0d) line %0d beat %0d: expected %s, got %s%s", monitor_stripe,
                   stripe_height(monitor_stripe), line, beat_in_line, describe_beat(expected),
                   describe_beat(got), pixel));
  endfunction

  function automatic void advance_stripe();
    stripe_end_time[monitor_stripe] = $realtime;
    stripe_end_cycle[monitor_stripe] = core_cycles;
    monitor_stripe++;
    monitor_beat = 0;
  endfunction

  function automatic void close_broken();
    int lines;
    lines = monitor_beat / 128;
    if (monitor_beat % 128 != 0) begin
      fail($sformatf("broken stripe %0d stopped in the middle of line %0d", monitor_stripe, lines));
    end else if (lines < stripe_least(monitor_stripe) || lines > stripe_lines(monitor_stripe)) begin
      fail($sformatf("broken stripe %0d gave %0d lines, expected %0d to %0d", monitor_stripe, lines,
                     stripe_least(monitor_stripe), stripe_lines(monitor_stripe)));
    end else begin
      $display("broken stripe %0d gave %0d lines (%0d to %0d allowed)", monitor_stripe, lines,
               stripe_least(monitor_stripe), stripe_lines(monitor_stripe));
    end
    advance_stripe();
  endfunction

  // Ends an abandoned or broken stripe from the sequence; nothing if the monitor has passed it
  function automatic void monitor_close(int stripe);
    if (monitor_stripe == stripe) begin
      if (stripe_kind(stripe) == KIND_BROKEN) begin
        close_broken();
      end else if (stripe_kind(stripe) == KIND_ABANDONED) begin
        $display("abandoned stripe %0d gave %0d beats", stripe, monitor_beat);
        advance_stripe();
      end else begin
        fail($sformatf("complete stripe %0d closed after %0d beats", stripe, monitor_beat));
        advance_stripe();
      end
    end
  endfunction

  function automatic void take_output_beat(logic [65:0] beat);
    logic [67:0] expected;
    // A broken stripe ends at a line boundary, and the next stripe's first beat closes it
    while (monitor_stripe < stripe_count && stripe_kind(monitor_stripe) == KIND_BROKEN && monitor_beat % 128 == 0) begin
      expected = out_beats[stripe_start(monitor_stripe) + monitor_beat];
      if (monitor_beat / 128 != stripe_lines(monitor_stripe) && !(beat[65] && beat != expected[65:0])) begin
        break;
      end
      close_broken();
    end
    if (monitor_stripe >= stripe_count) begin
      fail($sformatf("output beat after every expected stripe: %s", describe_beat(beat)));
      return;
    end
    expected = out_beats[stripe_start(monitor_stripe) + monitor_beat];
    if (beat != expected[65:0]) begin
      report_mismatch(beat, expected[65:0]);
    end
    if (monitor_beat % 128 == 127 && monitor_beat / 128 < 64) begin
      line_end_cycle[monitor_beat / 128] = core_cycles;
      line_end_time[monitor_beat / 128] = $realtime;
    end
    monitor_beat++;
    monitor_total++;
    if (stripe_kind(monitor_stripe) != KIND_BROKEN && monitor_beat == 128 * stripe_lines(monitor_stripe)) begin
      stripe_end_taken = stripe_kind(monitor_stripe) == KIND_COMPLETE;
      advance_stripe();
    end
  endfunction

  always begin : output_monitor
    @(negedge core_clk);
    if (sink_hold) begin
      out_tready = 1'b0;
    end else if (sink_mode == 0) begin
      out_tready = 1'b1;
    end else begin
      if (sink_run == 0) begin
        sink_state = !sink_state;
        sink_random = xorshift(sink_random);
        sink_run = 1 + int'(sink_random % 32'(sink_state ? sink_high_max : sink_low_max));
      end
      sink_run--;
      out_tready = sink_state;
    end
    #(core_settle_ns);
    if (checks_enabled) begin
      if (core_ports_quiet_required() && (amb_tready || flash_tready || out_tvalid)) begin
        fail($sformatf("core in reset or just out of it (edge %0d after release) but amb_tready %0b flash_tready %0b out_tvalid %0b",
                       release_edges, amb_tready, flash_tready, out_tvalid));
      end

      // Output idle from the sample after the last beat of a stripe until an input beat is taken
      if (out_tvalid || (amb_tvalid && amb_tready) || (flash_tvalid && flash_tready)) begin
        output_idle = 0;
      end else if (stripe_end_taken) begin
        output_idle = 1;
      end
      stripe_end_taken = 0;

      // First edge of a core reset, judged by the output in the cycle before the one of the fall
      if (!core_rst_n && reset_low_edges == 1 && !reset_on_edge) begin
        if (earlier_valid && (out_tvalid || out_tlast || out_tuser)) begin
          fail($sformatf("first edge of a core reset that met an output beat: out_tvalid %0b out_tlast %0b out_tuser %0b, expected all low",
                         out_tvalid, out_tlast, out_tuser));
        end
        if (earlier_idle && {out_tvalid, out_tuser, out_tlast, out_tdata} != {previous_valid, previous_beat}) begin
          fail($sformatf("first edge of a core reset that met the output idle changed it: valid %0b %s before, valid %0b %s after",
                         previous_valid, describe_beat(previous_beat), out_tvalid,
                         describe_beat({out_tuser, out_tlast, out_tdata})));
        end
      end

      // Markers low from the second edge and data kept from the first, up to the next beat
      if (out_tvalid) begin
        markers_cleared = 0;
        data_kept = 0;
      end else begin
        if (core_reset_edges() == 2) begin
          markers_cleared = 1;
        end
        if (core_reset_edges() == 1) begin
          data_kept = 1;
          kept_data = out_tdata;
        end
      end
      if (markers_cleared && (out_tlast || out_tuser)) begin
        fail($sformatf("out_tlast %0b out_tuser %0b from the second edge of a core reset, before any output beat",
                       out_tlast, out_tuser));
        markers_cleared = 0;
      end
      if (data_kept && out_tdata != kept_data) begin
        fail($sformatf("out_tdata changed from %016h to %016h after the first edge of a core reset, before any output beat",
                       kept_data, out_tdata));
        data_kept = 0;
      end

      if (held_valid && !core_reset_near()
          && (!out_tvalid || {out_tuser, out_tlast, out_tdata} != held_beat)) begin
        fail($sformatf("output beat changed before it was taken: held %s, now valid %0b %s", describe_beat(held_beat),
                       out_tvalid, describe_beat({out_tuser, out_tlast, out_tdata})));
      end
      if (out_tvalid && out_tready) begin
        take_output_beat({out_tuser, out_tlast, out_tdata});
      end
    end
    held_valid = out_tvalid && !out_tready;
    held_beat = {out_tuser, out_tlast, out_tdata};
    earlier_valid = previous_valid;
    earlier_idle = previous_idle;
    previous_valid = out_tvalid;
    previous_beat = {out_tuser, out_tlast, out_tdata};
    previous_idle = output_idle;
  end

  // AHB-LITE MASTER
  int          ahb_count = 0;
  bit          xfer_write [MAX_XFERS];
  logic [11:0] xfer_address [MAX_XFERS];
  logic [2:0]  xfer_size [MAX_XFERS];
  logic [1:0]  xfer_trans [MAX_XFERS];
  bit          xfer_select [MAX_XFERS];
  logic [31:0] xfer_wdata [MAX_XFERS];
  logic [31:0] xfer_rdata [MAX_XFERS];
  bit          xfer_error [MAX_XFERS];
  bit          ahb_release_reset = 0;

  function automatic void ahb_clear();
    ahb_count = 0;
  endfunction

  function automatic void ahb_add(bit write, logic [11:0] address, logic [31:0] data = 32'd0,
                                  logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit select = 1);
    xfer_write[ahb_count] = write;
    xfer_address[ahb_count] = address;
    xfer_size[ahb_count] = size;
    xfer_trans[ahb_count] = trans;
    xfer_select[ahb_count] = select;
    xfer_wdata[ahb_count] = data;
    xfer_rdata[ahb_count] = 32'd0;
    xfer_error[ahb_count] = 0;
    ahb_count++;
  endfunction

  // Runs the queued transfers back to back and returns before the edge that ends the last data phase
  task automatic ahb_go();
    int address_index;
    int data_index;
    int error_cycles;
    address_index = 0;
    data_index = -1;
    error_cycles = 0;
    while (address_index < ahb_count || data_index >= 0) begin
      @(negedge hclk);
      if (ahb_release_reset) begin
        hresetn = 1'b1;
        ahb_release_reset = 0;
      end
      if (address_index < ahb_count) begin
        hsel = xfer_select[address_index];
        haddr = xfer_address[address_index];
        htrans = xfer_trans[address_index];
        hwrite = xfer_write[address_index];
        hsize = xfer_size[address_index];
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      if (data_index >= 0 && xfer_write[data_index]) begin
        hwdata = xfer_wdata[data_index];
      end
      #(HCLK_SETTLE_NS);
      if (data_index >= 0) begin
        if (!hreadyout) begin
          error_cycles++;
          if (!hresp) begin
            fail($sformatf("wait state on %s of 0x%03h", xfer_write[data_index] ? "write" : "read",
                           xfer_address[data_index]));
          end
          if (error_cycles > 1) begin
            fail($sformatf("hreadyout low for %0d cycles on 0x%03h", error_cycles, xfer_address[data_index]));
            if (error_cycles > 8) begin
              return;
            end
          end
        end else begin
          xfer_rdata[data_index] = hrdata;
          xfer_error[data_index] = hresp;
          if (hresp && error_cycles != 1) begin
            fail($sformatf("ERROR response on 0x%03h without its first cycle", xfer_address[data_index]));
          end
          if (!hresp && error_cycles != 0) begin
            fail($sformatf("first ERROR cycle on 0x%03h ended OKAY", xfer_address[data_index]));
          end
          error_cycles = 0;
          data_index = -1;
        end
      end else if (!hreadyout || hresp) begin
        fail($sformatf("hreadyout %0b hresp %0b with no transfer in its data phase", hreadyout, hresp));
      end
      if (hreadyout && address_index < ahb_count) begin
        if (xfer_select[address_index] && xfer_trans[address_index][1]) begin
          data_index = address_index;
        end
        address_index++;
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_clear();
    ahb_add(1, address, data);
    ahb_go();
    if (xfer_error[0]) begin
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
    end
  endtask

  task automatic ahb_write_refused(logic [11:0] address, logic [31:0] data, string why);
    ahb_clear();
    ahb_add(1, address, data);
    ahb_go();
    if (!xfer_error[0]) begin
      fail($sformatf("write of 0x%08h to 0x%03h (%s) got OKAY, expected ERROR", data, address, why));
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_clear();
    ahb_add(0, address);
    ahb_go();
    if (xfer_error[0]) begin
      fail($sformatf("read of 0x%03h got ERROR", address));
    end
    data = xfer_rdata[0];
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  function automatic void check_transfer(int index, bit error, logic [31:0] expected, logic [31:0] mask, string what);
    if (xfer_error[index] != error) begin
      fail($sformatf("%s: transfer %0d to 0x%03h got %s", what, index, xfer_address[index],
                     xfer_error[index] ? "ERROR" : "OKAY"));
    end else if (!error && !xfer_write[index] && (xfer_rdata[index] & mask) != (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, xfer_address[index], xfer_rdata[index], expected));
    end
  endfunction

  // Reads until the masked register equals value
  task automatic poll_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, longint timeout_cycles,
                               string what, int gap = 8);
    logic [31:0] data;
    longint limit;
    limit = core_cycles + timeout_cycles;
    forever begin
      ahb_read(address, data);
      if ((data & mask) == value) begin
        return;
      end
      if (core_cycles > limit) begin
        fail($sformatf("%s: 0x%03h still reads 0x%08h after %0d core cycles", what, address, data, timeout_cycles));
        return;
      end
      repeat (gap) @(negedge hclk);
    end
  endtask

  // INTERRUPT WATCH
  int irq_high_samples = 0;
  bit irq_forbidden = 0;
  bit irq_false_reported = 0;

  always begin : interrupt_watch
    @(negedge hclk);
    #(HCLK_SETTLE_NS);
    if (checks_enabled && hresetn) begin
      if (irq) begin
        irq_high_samples++;
      end
      if (irq && irq_forbidden && !irq_false_reported) begin
        irq_false_reported = 1;
        fail("irq rose where no enabled event has happened");
      end
    end
  end

  task automatic check_irq_pin(logic expected, string what);
    @(negedge hclk);
    #(HCLK_SETTLE_NS);
    if (irq !== expected) begin
      fail($sformatf("%s: irq is %0b, expected %0b", what, irq, expected));
    end
  endtask

  // HREADYOUT IN FABRIC RESET
  // hreadyout must be 1 while hresetn is low, from its release to the next hclk edge, and in the
  // cycle after that edge. That last cycle is excused when the edge took an address phase, because
  // the first transfer after a reset may get an ERROR. hreadyout changes only on an hclk edge or
  // with hresetn, so a sample 0.1 ns after each such change covers the whole window.
  bit fabric_reset_acted = 0;
  int fabric_release_edges = 2;                // hclk edges since hresetn was last seen low, up to 2
  bit fabric_first_transfer = 0;
  bit fabric_ready_reported = 0;               // one report for each reset

  function automatic void check_fabric_ready();
    string when;
    if (!fabric_reset_acted || fabric_ready_reported || hreadyout) begin
      return;
    end
    if (!hresetn) begin
      when = "with hresetn low";
    end else if (fabric_release_edges == 0) begin
      when = "after hresetn rose, before the next hclk edge";
    end else if (fabric_release_edges == 1 && !fabric_first_transfer) begin
      when = "in the hclk cycle after the first edge that follows the release of hresetn";
    end else begin
      return;
    end
    fabric_ready_reported = 1;
    fail({"hreadyout 0 ", when});
  endfunction

  always begin : fabric_ready_on_clock
    @(posedge hclk);
    if (!hresetn) begin
      fabric_reset_acted = 1;
      fabric_release_edges = 0;
    end else if (fabric_release_edges < 2) begin
      fabric_release_edges++;
      if (fabric_release_edges == 1) begin
        fabric_first_transfer = hsel && hready && htrans[1];
      end
    end
    if (fabric_release_edges < 2) begin
      #(0.1);
      check_fabric_ready();
    end
  end

  always begin : fabric_ready_on_reset
    @(hresetn);
    if (!hresetn) begin
      fabric_ready_reported = 0;
    end
    #(0.1);
    check_fabric_ready();
  end

  // SEQUENCE HELPERS
  int lanes = 13;
  int cycles_per_pixel = 2;
  bit ctrl_enable = 1;

  function automatic void expect_step(int code, int argument);
    if (step_index >= step_count) begin
      fail($sformatf("the bench goes past the %0d steps of the case", step_count));
    end else if (step_code(step_index) != code || step_argument(step_index) != argument) begin
      fail($sformatf("step %0d of the case is %0d/0x%0h, the bench does %0d/0x%0h", step_index, step_code(step_index),
                     step_argument(step_index), code, argument));
    end
    step_index++;
  endfunction

  function automatic logic [11:0] table_address(int word);
    if (word < 4) begin
      return ADDRESS_STRIPE_LINES + 12'(4 * word);
    end else if (word < 29) begin
      return ADDRESS_SPATIAL + 12'(4 * (word - 4));
    end
    return ADDRESS_RANGE + 12'(4 * (word - 29));
  endfunction

  function automatic logic [31:0] table_mask(int word);
    case (word)
      0: return 32'hFFF;
      1: return 32'hF;
      2, 3: return 32'h3FF;
      default: return 32'hFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_table_word(int word);
    case (word)
      0: return 32'd16;
      3: return 32'd1023;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] table_pattern(int word);
    return xorshift(32'h9E37_79B9 ^ 32'(word));
  endfunction

  function automatic logic [31:0] set_word(int set_index, int word);
    return table_words[1 + TABLE_WORDS * set_index + word];
  endfunction

  function automatic longint stripe_budget(int height);
    return longint'(height + 20) * 768 * cycles_per_pixel * 2 + 20000;
  endfunction

  task automatic program_set(int set_index, bit commit);
    expect_step(STEP_PROGRAM, set_index | (int'(commit) << 16));
    ahb_clear();
    for (int word = 0; word < TABLE_WORDS; word++) begin
      ahb_add(1, table_address(word), set_word(set_index, word));
    end
    if (commit) begin
      ahb_add(1, ADDRESS_CTRL, {30'd0, 1'b1, ctrl_enable});
    end
    ahb_go();
    for (int index = 0; index < ahb_count; index++) begin
      check_transfer(index, 0, 0, 0, $sformatf("programming table set %0d", set_index));
    end
  endtask

  task automatic run_segment(int segment);
    int first;
    expect_step(STEP_RUN, segment);
    first = 1 + 4 * segment;
    for (int source = 0; source < 2; source++) begin
      source_segment_start[source][source_pushed[source] % MAX_SEGMENTS] = int'(segment_words[first + 2 * source]);
      source_segment_count[source][source_pushed[source] % MAX_SEGMENTS] = int'(segment_words[first + 2 * source + 1]);
      source_pushed[source]++;
    end
  endtask

  task automatic wait_sources(longint timeout_cycles);
    longint limit;
    limit = core_cycles + timeout_cycles;
    while (!(sources_idle() || core_cycles > limit)) begin
      @(negedge core_clk);
    end
    if (!sources_idle()) begin
      fail($sformatf("inputs not taken after %0d core cycles (ambient %0d, flash %0d beats left)", timeout_cycles,
                     source_remaining[0], source_remaining[1]));
    end
  endtask

  task automatic wait_stripes(int target, longint timeout_cycles);
    longint limit;
    limit = core_cycles + timeout_cycles;
    while (!(monitor_stripe >= target || core_cycles > limit)) begin
      @(negedge core_clk);
    end
    if (monitor_stripe < target) begin
      fail($sformatf("output stripe %0d incomplete after %0d core cycles (%0d beats of it seen)", monitor_stripe,
                     timeout_cycles, monitor_beat));
    end
  endtask

  task automatic wait_beats(int stripe, int beats, longint timeout_cycles);
    longint limit;
    limit = core_cycles + timeout_cycles;
    while (!(monitor_stripe > stripe || (monitor_stripe == stripe && monitor_beat >= beats) || core_cycles > limit)) begin
      @(negedge core_clk);
    end
    if (monitor_stripe < stripe || (monitor_stripe == stripe && monitor_beat < beats)) begin
      fail($sformatf("beat %0d of output stripe %0d not seen after %0d core cycles", beats, stripe, timeout_cycles));
    end
  endtask

  task automatic expect_irq_status(logic [31:0] expected, string what);
    ahb_expect(ADDRESS_IRQ_STATUS, expected, what);
  endtask

  task automatic clear_irq_status();
    ahb_write(ADDRESS_IRQ_STATUS, 32'h3);
  endtask

  // Waits for a stripe's done event and clears it
  task automatic stripe_done_event(string what);
    poll_register(ADDRESS_IRQ_STATUS, IRQ_STRIPE_DONE, IRQ_STRIPE_DONE, 2000, what);
    ahb_write(ADDRESS_IRQ_STATUS, IRQ_STRIPE_DONE);
  endtask

  task automatic start_up();
    logic [31:0] id;
    checks_enabled = 0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (24) @(negedge core_clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checks_enabled = 1;
    repeat (8) @(negedge core_clk);
    ahb_read(ADDRESS_ID, id);
    lanes = int'(id[7:0]);
    if (lanes < 9 || lanes > 13) begin
      fail($sformatf("ID reports %0d lanes", lanes));
      lanes = 13;
    end
    if (id[17:8] != 10'd768 || id[31:18] != 0) begin
      fail($sformatf("ID reads 0x%08h, expected a width of 768", id));
    end
    cycles_per_pixel = (25 + lanes - 1) / lanes;
    $display("lanes %0d, %0d cycles a pixel", lanes, cycles_per_pixel);
  endtask

  task automatic set_watchdog(int factor);
    longint lines;
    lines = 0;
    for (int stripe = 0; stripe < stripe_count; stripe++) begin
      lines += ((stripe_kind(stripe) == KIND_ABANDONED) ? stripe_lines(stripe) : stripe_height(stripe)) + 20;
    end
    watchdog_cycles = core_cycles + lines * 768 * cycles_per_pixel * factor + 400000;
  endtask

  task automatic finish_case();
    if (monitor_stripe < stripe_count && stripe_kind(monitor_stripe) != KIND_COMPLETE) begin
      monitor_close(monitor_stripe);
    end
    if (monitor_stripe != stripe_count) begin
      fail($sformatf("%0d of %0d output stripes seen", monitor_stripe, stripe_count));
    end
    if (step_index != step_count) begin
      fail($sformatf("the bench did %0d of the %0d steps of the case", step_index, step_count));
    end
    $display("test=%s case %s: %0d output stripes, %0d output beats checked, %0d core cycles", test_name, case_name,
             monitor_stripe, monitor_total, core_cycles);
  endtask

  function automatic int per_kpixel(longint cycles, int lines);
    return int'((cycles * 1000 + lines * 384) / (lines * 768));
  endfunction

  function automatic void seed_draws(int value);
    sink_random = xorshift(32'h1F12_3BB5 ^ 32'(value));
    source_random[0] = xorshift(32'h9E37_79B9 ^ 32'(value * 7919));
    source_random[1] = xorshift(32'h7F4A_7C15 ^ 32'(value * 104729));
  endfunction

  // Second case of a run. The design must be idle, with every input taken, no output beat
  // offered, no stripe active and no event pending, before the monitor and the step list start
  // over on the next case.
  task automatic next_case(int draw_seed);
    logic [31:0] status;
    wait_sources(stripe_budget(16));
    repeat (20) @(negedge core_clk);
    if (out_tvalid || held_valid) begin
      fail("output beat offered between two cases");
    end
    ahb_read(ADDRESS_STATUS, status);
    if ((status & (STATUS_STRIPE_ACTIVE | STATUS_COPY_PENDING | STATUS_FRAME_ERROR | STATUS_DISARMED)) != 0) begin
      fail($sformatf("STATUS 0x%0h between two cases, expected the design idle", status));
    end
    expect_irq_status(32'h0, "IRQ_STATUS between two cases");
    monitor_stripe = 0;
    monitor_beat = 0;
    monitor_total = 0;
    mismatches = 0;
    step_index = 0;
    sink_mode = 0;
    sink_hold = 0;
    sink_run = 0;
    sink_state = 0;
    source_gap_percent = '{0, 0};
    source_gap_min = '{1, 1};
    source_gap_max = '{1, 1};
    source_start_delay = '{0, 0};
    source_hold = '{0, 0};
    seed_draws(draw_seed);
  endtask

  // Driver recovery after a framing error or a core reset, with both streams stopped: ENABLE
  // cleared, STATUS.DISARMED awaited, then ENABLE set again, with COMMIT if the step asks for it
  task automatic rearm();
    bit commit;
    logic [31:0] ctrl;
    logic [31:0] status;
    commit = step_argument(step_index) != 0;
    expect_step(STEP_REARM, int'(commit));
    wait_sources(stripe_budget(16));

    // While ENABLE has stayed set the input must still be disarmed, past the status lag of a
    // reset that has just ended. A fabric reset clears ENABLE, and the core may then re-arm.
    ahb_read(ADDRESS_CTRL, ctrl);
    if (ctrl[0]) begin
      repeat (8) @(negedge hclk);
      ahb_read(ADDRESS_STATUS, status);
      if ((status & STATUS_DISARMED) == 0) begin
        fail($sformatf("STATUS 0x%0h before the re-arm with ENABLE still set, expected DISARMED", status));
      end
    end

    ctrl_enable = 1;
    ahb_write(ADDRESS_CTRL, 32'h0);
    poll_register(ADDRESS_STATUS, STATUS_DISARMED, 0, 4000, "input re-armed after ENABLE was cleared");
    ahb_write(ADDRESS_CTRL, {30'd0, commit, 1'b1});
  endtask

  // CORE RESET
  // Asserts core_rst_n for length_ns and drops whatever the inputs were sending.
  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 1'b0;
    source_abort = 1;
    #(length_ns);
    core_rst_n = 1'b1;
    source_abort = 0;
  endtask

  // Asserts core_rst_n 0.2 ns after a core_clk edge that leaves both inputs offering a beat with
  // tready high, an output beat offered, or both, and checks before the next edge that no stream
  // port can complete a handshake. The inputs keep offering through that edge. Returns on it,
  // with core_rst_n still low.
  localparam int OFFER_SEARCH_CYCLES = 4000;

  task automatic core_reset_at_offer(bit input_beats, bit output_beat, string what);
    longint limit;
    bit offered;
    limit = core_cycles + OFFER_SEARCH_CYCLES;
    offered = 0;
    while (!offered && core_cycles < limit) begin
      @(posedge core_clk);
      #(0.2);
      offered = (!input_beats || (amb_tvalid && amb_tready && flash_tvalid && flash_tready))
                && (!output_beat || out_tvalid);
    end
    if (!offered) begin
      fail($sformatf("%s: the ports were not offered within %0d core cycles", what, OFFER_SEARCH_CYCLES));
    end
    core_rst_n = 1'b0;
    #(0.1);
    if (amb_tready || flash_tready || out_tvalid) begin
      fail($sformatf("%s: amb_tready %0b flash_tready %0b out_tvalid %0b with core_rst_n low, before the next core_clk edge",
                     what, amb_tready, flash_tready, out_tvalid));
    end
    @(posedge core_clk);
    source_abort = 1;
  endtask

  // TESTS

  // SUSTAINED WORKLOADS
  // One full-rate stripe, inputs always valid and output always ready. Prints the rate and the
  // window from the end of output line 1 to the end of line H-13, which gives the power figures.
  task automatic sustained_stripe(string name, string rate_figure, string window_prefix);
    int height;
    int last_line;
    int cycles_per_kpixel;
    load_case(name);
    set_watchdog(2);
    program_set(0, 1);
    run_segment(0);
    wait_stripes(1, stripe_budget(stripe_height(0)));
    height = stripe_height(0);
    last_line = height - 13;
    cycles_per_kpixel = per_kpixel(line_end_cycle[last_line] - line_end_cycle[1], last_line - 1);
    $display("FIGURE %s %0d", rate_figure, cycles_per_kpixel);
    $display("FIGURE %sstart_ns %0d", window_prefix, $rtoi(line_end_time[1]));
    $display("FIGURE %send_ns %0d", window_prefix, $rtoi(line_end_time[last_line]));
    if (cycles_per_kpixel * 100 > 102 * 1000 * cycles_per_pixel) begin
      fail($sformatf("%0d cycles per 1000 pixels in %s, above 1.02 x %0d", cycles_per_kpixel, name,
                     1000 * cycles_per_pixel));
    end
    stripe_done_event({name, " stripe done"});
    ahb_expect(ADDRESS_CTRL, 32'h1, "COMMIT cleared by the copy");
    finish_case();
  endtask

  // Image-like ambient and flash pair, the full load of the idle limit, then uncorrelated random
  // pixels, the worst case for IR drop
  task automatic test_workload();
    $display("FIGURE lanes %0d", lanes);
    sustained_stripe("workload", "cycles_per_kpixel", "workload_");
    next_case(seed);
    sustained_stripe("workload_random", "random_cycles_per_kpixel", "random_");
  endtask

  // A drained stripe, then the clocks alone
  task automatic test_idle();
    int beats;
    realtime idle_start;
    load_case("idle");
    set_watchdog(2);
    program_set(0, 1);
    run_segment(0);
    wait_stripes(1, stripe_budget(stripe_height(0)));
    stripe_done_event("stripe done before idle");
    repeat (500) @(negedge core_clk);
    beats = monitor_total;
    idle_start = $realtime;
    #(5000.0);
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    if (monitor_total != beats || out_tvalid) begin
      fail("output activity while idle");
    end
    finish_case();
  endtask

  // Flash offsets alternate between dy = -2 and +2 from block to block
  task automatic test_alternating();
    int height;
    int last_line;
    int cycles_per_kpixel;
    load_case("alternating");
    set_watchdog(2);
    program_set(0, 1);
    run_segment(0);
    wait_stripes(1, stripe_budget(stripe_height(0)));
    height = stripe_height(0);
    last_line = height - 13;
    cycles_per_kpixel = per_kpixel(line_end_cycle[last_line] - line_end_cycle[1], last_line - 1);
    $display("FIGURE alternating_cycles_per_kpixel %0d", cycles_per_kpixel);
    if (cycles_per_kpixel * 100 > 102 * 1000 * cycles_per_pixel) begin
      fail($sformatf("%0d cycles per 1000 pixels with alternating offsets, above 1.02 x %0d", cycles_per_kpixel,
                     1000 * cycles_per_pixel));
    end
    stripe_done_event("alternating stripe done");
    finish_case();
  endtask

  // A stripe whose last row comes slowly may end this many cycles after its last input beat and
  // its lines at the full rate. A slot period or two a row and the pipeline take about 250, and
  // a matcher that waited for the whole row would add a band time (3,840).
  localparam longint LAST_ROW_LATENCY = 1000;

  // Heights 1, 5, 8, 9, 16 and 17, with a refused STRIPE_LINES = 0 after the first, heights 1
  // to 10 with a slow last row, and the first lines of a stripe of 2050
  task automatic test_heights();
    int segment;
    int stripe;
    longint last_input;
    longint tail;
    load_case("heights");
    set_watchdog(2);
    for (segment = 0; segment < HEIGHT_STRIPES; segment++) begin
      program_set(step_argument(step_index) & 32'hFFFF, 1);
      run_segment(segment);
      poll_register(ADDRESS_STATUS, STATUS_COPY_PENDING, 0, 2 * stripe_budget(17),
                    $sformatf("copy for the stripe of segment %0d", segment));
    end
    wait_stripes(HEIGHT_STRIPES, stripe_budget(17));
    stripe_done_event("stripe done after the heights");
    ahb_expect(ADDRESS_CTRL, 32'h1, "COMMIT cleared by the last copy");
    ahb_expect(ADDRESS_STRIPE_LINES, 32'd17, "STRIPE_LINES register");

    // Heights 1 to 10 with the last row sent slowly and on its own, output always ready. The
    // matcher trails the write pointer on that row, so once its last beat is in the lines
    // follow at the full rate, apart from a few slot periods.
    stripe = HEIGHT_STRIPES;
    for (int height = 1; height <= 10; height++) begin
      program_set(step_argument(step_index) & 32'hFFFF, 1);
      source_gap_percent = '{0, 0};
      if (height > 1) begin
        run_segment(segment);
        segment++;
        wait_sources(stripe_budget(height));
      end
      source_gap_percent = '{100, 100};
      source_gap_min = '{40, 40};
      source_gap_max = '{60, 60};
      run_segment(segment);
      segment++;
      wait_stripes(stripe + 1, stripe_budget(2 * height));
      last_input = (source_taken_cycle[0] > source_taken_cycle[1]) ? source_taken_cycle[0] : source_taken_cycle[1];
      tail = stripe_end_cycle[stripe] - last_input - longint'(height * 768 * cycles_per_pixel);
      $display("H=%0d: the output ends %0d cycles after the last input beat and its lines", height, tail);
      if (tail > LAST_ROW_LATENCY) begin
        fail($sformatf("H=%0d with the last row starved: output ends %0d cycles after the last input beat and %0d lines",
                       height, tail, height));
      end
      stripe++;
      stripe_done_event($sformatf("stripe of height %0d with the last row starved", height));
    end
    source_gap_percent = '{0, 0};
    source_gap_min = '{1, 1};
    source_gap_max = '{1, 1};

    // A stripe of 2050 lines, so that the count of rows below the output row uses bit 11. It
    // gets its first 18 rows, gives the lines that they allow, and is abandoned by a core reset.
    program_set(step_argument(step_index) & 32'hFFFF, 1);
    run_segment(segment);
    wait_beats(stripe, 128 * stripe_lines(stripe), stripe_budget(stripe_lines(stripe) + 4));
    repeat (100) @(negedge core_clk);
    #(0.1);
    core_reset_pulse(10.0);
    expect_step(STEP_CORE_RESET, 1);
    monitor_close(stripe);
    finish_case();
  endtask

  // Output back-pressure, input gaps and pauses, and inputs offset from each other. The case runs
  // twice, with the random draws seeded 1 and 3.
  localparam int BACKPRESSURE_PASSES = 2;

  int backpressure_seeds [BACKPRESSURE_PASSES] = '{1, 3};

  task automatic test_backpressure();
    for (int pass = 0; pass < BACKPRESSURE_PASSES; pass++) begin
      if (pass == 0) begin
        seed_draws(backpressure_seeds[pass]);
      end else begin
        next_case(backpressure_seeds[pass]);
      end
      $display("backpressure pass %0d, seed %0d", pass, backpressure_seeds[pass]);
      backpressure_pass();
    end
  endtask

  task automatic backpressure_pass();
    longint pause_end;
    load_case("backpressure");
    set_watchdog(6);

    // Random back-pressure, input gaps, flash two beats late
    sink_mode = 1;
    source_gap_percent = '{30, 30};
    source_gap_max = '{3, 3};
    source_start_delay = '{0, 24};
    program_set(0, 1);
    run_segment(0);

    // Inputs paused while an output beat is held, then the output released before the inputs
    wait_beats(0, 300, stripe_budget(stripe_height(0)));
    source_hold = '{1, 1};
    sink_hold = 1;
    pause_end = core_cycles + 20000;
    while (!(out_tvalid || core_cycles > pause_end)) begin
      @(negedge core_clk);
    end
    if (!out_tvalid) begin
      fail("no output beat held during the input pause");
    end
    repeat (2000) @(negedge core_clk);
    sink_hold = 0;
    sink_mode = 0;
    repeat (2000) @(negedge core_clk);
    source_hold = '{0, 0};
    sink_mode = 1;
    wait_stripes(1, 4 * stripe_budget(stripe_height(0)));
    stripe_done_event("first back-pressure stripe done");

    // Inputs go idle after the last beat, so the flush runs on its own
    source_gap_percent = '{0, 0};
    source_start_delay = '{0, 0};
    program_set(1, 1);
    run_segment(1);
    wait_sources(stripe_budget(stripe_height(1)));
    wait_stripes(2, 4 * stripe_budget(stripe_height(1)));
    stripe_done_event("stripe done after the inputs went idle");

    // Ambient late and gappy, output always ready
    sink_mode = 0;
    source_gap_percent = '{50, 0};
    source_gap_max = '{4, 1};
    source_start_delay = '{30, 0};
    program_set(2, 1);
    run_segment(2);
    wait_stripes(3, 2 * stripe_budget(stripe_height(2)));
    stripe_done_event("stripe with the ambient input late");

    // Inputs slower than the matcher, which then waits for the words of the last row
    source_gap_percent = '{100, 100};
    source_gap_max = '{60, 60};
    source_start_delay = '{0, 0};
    program_set(3, 1);
    run_segment(3);
    wait_stripes(4, 2 * stripe_budget(stripe_height(3)));
    stripe_done_event("stripe with slow inputs");
    finish_case();
  endtask

  // Segment of the framing case in which both inputs start a new stripe at line 3 beat 5
  // (tuser_misplaced in model/gen_cases.py)
  localparam int MISPLACED_SEGMENT = 8;
  localparam int MISPLACED_BEAT = 3 * 128 + 5;
  localparam int FRAME_RESET_CYCLES = 24;

  // hresetn is asserted when the misplaced tuser beat is offered and held for 24 hclk cycles,
  // which covers the two slots that the beat may wait in the skid buffer and the four flops of
  // the toggle's crossing. IRQ_STATUS.FRAME_ERROR must be set once the reset is over. ENABLE
  // and IRQ_ENABLE are written again at once, and the inputs send without gaps until then. A
  // core that saw ENABLE low with both inputs idle would re-arm before the checks of the step.
  task automatic frame_error_in_fabric_reset(int segment);
    int ambient_first;
    int ambient_count;
    int flash_first;
    int gap_percent [2];
    logic [67:0] ambient_beat;
    logic [67:0] flash_beat;
    longint limit;
    ambient_first = int'(segment_words[1 + 4 * segment]);
    ambient_count = int'(segment_words[2 + 4 * segment]);
    flash_first = int'(segment_words[3 + 4 * segment]);
    ambient_beat = input_beat(0, ambient_first + MISPLACED_BEAT);
    flash_beat = input_beat(1, flash_first + MISPLACED_BEAT);
    if (!ambient_beat[65] || !flash_beat[65]) begin
      fail($sformatf("segment %0d has no tuser beat on both inputs at beat %0d", segment, MISPLACED_BEAT));
    end

    limit = core_cycles + stripe_budget(4);
    while (!(source_popped[0] == source_pushed[0] && source_offered[0]
             && source_remaining[0] == ambient_count - MISPLACED_BEAT) && core_cycles < limit) begin
      @(negedge core_clk);
    end
    if (core_cycles >= limit) begin
      fail($sformatf("segment %0d: beat %0d never offered", segment, MISPLACED_BEAT));
    end

    @(negedge hclk);
    hresetn = 1'b0;
    gap_percent = source_gap_percent;
    source_gap_percent = '{0, 0};
    repeat (FRAME_RESET_CYCLES) @(negedge hclk);
    ahb_release_reset = 1;
    ahb_clear();
    ahb_add(1, ADDRESS_IRQ_ENABLE, IRQ_FRAME_ERROR);
    ahb_add(1, ADDRESS_CTRL, 32'h1);
    ahb_go();
    check_transfer(0, 0, 0, 0, "IRQ_ENABLE written in the first cycle after hresetn");
    check_transfer(1, 0, 0, 0, "ENABLE written after hresetn");
    poll_register(ADDRESS_IRQ_STATUS, IRQ_FRAME_ERROR, IRQ_FRAME_ERROR, 200,
                  $sformatf("segment %0d: framing error found while hresetn was low", segment));
    source_gap_percent = gap_percent;
  endtask

  // Framing errors of every kind, each followed by a good stripe
  task automatic test_framing();
    int stripes_before;
    int complete;
    int flags;
    logic [31:0] status;
    load_case("framing");
    set_watchdog(3);
    source_gap_percent = '{20, 20};
    source_gap_max = '{2, 2};
    ahb_write(ADDRESS_IRQ_ENABLE, IRQ_FRAME_ERROR);
    stripes_before = 0;
    while (step_index < step_count) begin
      if (step_code(step_index) == STEP_PROGRAM) begin
        program_set(step_argument(step_index) & 32'hFFFF, 1);
        continue;
      end
      if (step_code(step_index) == STEP_REARM) begin
        rearm();
        continue;
      end
      flags = step_flags(step_index);
      complete = 0;
      for (int stripe = stripes_before; stripe < step_stripes(step_index); stripe++) begin
        if (stripe_kind(stripe) == KIND_COMPLETE) begin
          complete = stripe + 1;
        end
      end
      run_segment(step_argument(step_index));
      if (step_argument(step_index - 1) == MISPLACED_SEGMENT) begin
        frame_error_in_fabric_reset(MISPLACED_SEGMENT);
      end
      wait_sources(stripe_budget(16));
      if (complete > 0) begin
        wait_stripes(complete, stripe_budget(16));
      end
      repeat (20) @(negedge core_clk);
      poll_register(ADDRESS_STATUS, STATUS_STRIPE_ACTIVE, 0, stripe_budget(4),
                    $sformatf("stripe activity after segment %0d", step_argument(step_index - 1)));
      repeat (10) @(negedge hclk);
      ahb_read(ADDRESS_STATUS, status);
      if (((status & STATUS_FRAME_ERROR) != 0) != ((flags & 2) != 0)) begin
        fail($sformatf("segment %0d: STATUS.FRAME_ERROR is %0b while the inputs %s", step_argument(step_index - 1),
                       (status & STATUS_FRAME_ERROR) != 0, ((flags & 2) != 0) ? "wait for tuser" : "are in step"));
      end
      ahb_read(ADDRESS_IRQ_STATUS, status);
      if (status != {30'd0, (flags & 1) != 0, complete > 0}) begin
        fail($sformatf("segment %0d: IRQ_STATUS 0x%0h, expected FRAME_ERROR %0b STRIPE_DONE %0b",
                       step_argument(step_index - 1), status, (flags & 1) != 0, complete > 0));
      end
      if (irq != ((flags & 1) != 0)) begin
        fail($sformatf("segment %0d: irq %0b with only FRAME_ERROR enabled", step_argument(step_index - 1), irq));
      end
      clear_irq_status();
      stripes_before = step_stripes(step_index - 1);
    end
    finish_case();
  endtask

  // Each reset alone in mid-traffic, the first access after it, no false interrupt, and a core
  // reset in test mode
  task automatic test_resets();
    logic [31:0] status;
    bit seen;
    load_case("resets");
    set_watchdog(2);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h3);
    program_set(0, 1);

    // One framing error and one stripe, so both event toggles are 1
    run_segment(5);
    wait_sources(stripe_budget(2));
    poll_register(ADDRESS_IRQ_STATUS, 32'h3, IRQ_FRAME_ERROR, 2000, "framing error before the resets");
    clear_irq_status();
    rearm();
    run_segment(0);
    wait_stripes(1, stripe_budget(stripe_height(0)));
    stripe_done_event("first stripe done");

    // Fabric reset in the middle of a tall stripe, with the done toggle at 1
    program_set(1, 1);
    run_segment(1);
    wait_beats(1, 200, stripe_budget(stripe_height(1)));
    if (sources_idle()) begin
      fail("inputs already idle when the fabric reset starts");
    end
    irq_forbidden = 1;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    expect_step(STEP_FABRIC_RESET, 0);
    ahb_release_reset = 1;
    ahb_clear();
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h3);
    ahb_add(0, ADDRESS_IRQ_ENABLE);
    ahb_add(1, ADDRESS_CTRL, 32'h1);
    ahb_add(0, ADDRESS_STRIPE_LINES);
    ahb_add(0, ADDRESS_IRQ_STATUS);
    ahb_add(0, ADDRESS_CTRL);
    ahb_add(0, ADDRESS_SPATIAL + 12'd48);
    ahb_go();
    check_transfer(0, 0, 0, 0, "write in the first cycle after hresetn");
    check_transfer(1, 0, 32'h3, 32'hFFFFFFFF, "read after the first write");
    check_transfer(3, 0, 32'd16, 32'hFFFFFFFF, "STRIPE_LINES after hresetn");
    check_transfer(4, 0, 32'h0, 32'hFFFFFFFF, "IRQ_STATUS after hresetn");
    check_transfer(5, 0, 32'h1, 32'hFFFFFFFF, "CTRL after hresetn");
    check_transfer(6, 0, 32'h0, 32'hFFFFFFFF, "SPATIAL[12] after hresetn");
    wait_stripes(2, stripe_budget(stripe_height(1)));
    irq_forbidden = 0;
    poll_register(ADDRESS_IRQ_STATUS, 32'h3, IRQ_STRIPE_DONE, 2000, "stripe done after the fabric reset");
    check_irq_pin(1, "stripe done enabled");
    clear_irq_status();

    // The working copy survives the fabric reset
    run_segment(2);
    wait_stripes(3, stripe_budget(stripe_height(2)));
    stripe_done_event("stripe on the kept working copy");

    // Core reset in the middle of a tall stripe, with new tables written but not committed, the
    // last beat of a line held at the output and both inputs offering a beat that they are ready for
    run_segment(3);
    wait_beats(3, 200, stripe_budget(stripe_height(3)));
    if (sources_idle()) begin
      fail("inputs already idle when the core reset starts");
    end
    program_set(2, 0);
    irq_forbidden = 1;
    while (monitor_beat % 128 != 127) begin
      @(negedge core_clk);
    end
    sink_hold = 1;
    while (!out_tvalid) begin
      @(negedge core_clk);
    end
    core_reset_at_offer(1, 1, "core reset with both inputs offered and an output beat held");
    expect_step(STEP_CORE_RESET, 1);
    seen = 0;
    for (int read = 0; read < 6; read++) begin
      ahb_read(ADDRESS_STATUS, status);
      seen |= (status & STATUS_CORE_RESET) != 0;
    end
    if (!seen) begin
      fail("STATUS.CORE_RESET never read 1 during a 15 ns core reset");
    end
    expect_irq_status(32'h0, "IRQ_STATUS during the core reset");
    monitor_close(step_stripes(step_index - 1) - 1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    source_abort = 0;
    sink_hold = 0;
    poll_register(ADDRESS_STATUS, STATUS_CORE_RESET, 0, 200, "STATUS.CORE_RESET after the core reset");
    rearm();
    run_segment(4);
    wait_stripes(5, stripe_budget(stripe_height(4)));
    irq_forbidden = 0;
    poll_register(ADDRESS_IRQ_STATUS, 32'h3, IRQ_STRIPE_DONE, 2000, "stripe done after the core reset");
    check_irq_pin(1, "stripe done enabled");
    clear_irq_status();
    ahb_expect(ADDRESS_CTRL, 32'h1, "CTRL after the first stripe after the core reset");

    // Test mode, in which core_rst_n reaches the core without the synchroniser: a stripe, a
    // core reset in the next one, and the first stripe after it
    test_mode = 1'b1;
    run_segment(4);
    wait_stripes(6, stripe_budget(stripe_height(5)));
    stripe_done_event("stripe done in test mode");
    run_segment(4);
    wait_beats(6, 128, stripe_budget(stripe_height(6)));
    irq_forbidden = 1;
    core_reset_at_offer(0, 1, "core reset in test mode with an output beat offered");
    #(10.0 - ($realtime - reset_fall_time));
    core_rst_n = 1'b1;
    source_abort = 0;
    expect_step(STEP_CORE_RESET, 1);
    monitor_close(6);
    rearm();
    run_segment(4);
    wait_stripes(8, stripe_budget(stripe_height(7)));
    irq_forbidden = 0;
    stripe_done_event("stripe done after a core reset in test mode");
    test_mode = 1'b0;

    // Core reset inside a longer hresetn, with the done toggle at 1. The core reset clears the
    // toggle, and the receiver must follow it while it sees the core in reset, even though its own
    // hold lasts longer, so no event is raised when the hold ends.
    @(negedge hclk);
    hresetn = 1'b0;
    irq_forbidden = 1;
    @(negedge hclk);
    core_reset_pulse(10.0);
    repeat (4) @(negedge hclk);
    ahb_release_reset = 1;
    ahb_clear();
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h3);
    ahb_go();
    check_transfer(0, 0, 0, 0, "IRQ_ENABLE written after hresetn");
    repeat (16) @(negedge hclk);
    expect_irq_status(32'h0, "IRQ_STATUS after a core reset inside hresetn");
    irq_forbidden = 0;
    finish_case();
  endtask

  // Resets at their minimum length, alone and together, and a core reset in each cycle of a copy
  task automatic test_reset_min();
    longint release_cycle;
    int copy_cycles;
    int step;
    int stripe;
    int segment;
    int reads_high;
    int core_race;
    int kept_points;
    bit kept;
    string kept_map;
    realtime quickest_rearm;
    logic [31:0] status;
    load_case("reset_min");
    set_watchdog(2);

    // Good stripe, timing its copy
    program_set(0, 1);
    @(negedge core_clk);
    release_cycle = core_cycles;
    run_segment(0);
    poll_register(ADDRESS_STATUS, STATUS_COPY_PENDING, 0, 4000, "first copy", 0);
    copy_cycles = int'(core_cycles - release_cycle);
    wait_stripes(1, stripe_budget(1));
    $display("copy seen done %0d core cycles after the stripe was offered", copy_cycles);

    // Core reset of 10 ns alone, seen by the fabric side
    @(negedge core_clk);
    #(0.1);
    fork
      core_reset_pulse(10.0);
      begin
        reads_high = 0;
        ahb_clear();
        for (int read = 0; read < 12; read++) begin
          ahb_add(0, ADDRESS_STATUS);
        end
        ahb_go();
        for (int read = 0; read < 12; read++) begin
          reads_high += (xfer_rdata[read] & STATUS_CORE_RESET) != 0;
        end
      end
    join
    expect_step(STEP_CORE_RESET, 0);
    if (reads_high == 0) begin
      fail("STATUS.CORE_RESET never read 1 during a 10 ns core reset");
    end
    if ((xfer_rdata[11] & STATUS_CORE_RESET) != 0) begin
      fail("STATUS.CORE_RESET still 1 well after the core reset");
    end
    rearm();
    run_segment(1);
    wait_stripes(2, stripe_budget(1));

    // Fabric reset of two cycles alone: registers reset, working copy kept
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    expect_step(STEP_FABRIC_RESET, 0);
    ahb_release_reset = 1;
    ahb_clear();
    ahb_add(1, ADDRESS_CTRL, 32'h1);
    ahb_add(0, ADDRESS_CTRL);
    for (int word = 0; word < TABLE_WORDS; word++) begin
      ahb_add(0, table_address(word));
    end
    ahb_go();
    check_transfer(1, 0, 32'h1, 32'hFFFFFFFF, "CTRL written in the first cycle after hresetn");
    for (int word = 0; word < TABLE_WORDS; word++) begin
      check_transfer(2 + word, 0, reset_table_word(word), 32'hFFFFFFFF, "table register after a short hresetn");
    end
    run_segment(0);
    wait_stripes(3, stripe_budget(1));

    // Both resets together, then new tables taken by the first stripe after the core reset
    @(negedge hclk);
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    source_abort = 1;
    @(negedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    #(10.0 - 2.0 * HCLK_PERIOD_NS);
    core_rst_n = 1'b1;
    source_abort = 0;
    expect_step(STEP_BOTH_RESETS, 0);
    program_set(1, 0);
    rearm();
    run_segment(1);
    wait_stripes(4, stripe_budget(1));

    // Core reset started in each cycle from the stripe's offer to past the copy. With
    // +core_race=1 ENABLE is cleared during each core reset and the input is re-armed as soon as
    // the driver sequence allows, without writing again a COMMIT that the reset left set.
    if (!$value$plusargs("core_race=%d", core_race)) begin
      core_race = 0;
    end
    kept_points = 0;
    kept_map = "";
    quickest_rearm = 1.0e9;
    step = (copy_cycles + 16 + 63) / 64;
    stripe = 4;
    for (int point = 0; point < 64; point++) begin
      segment = (point % 2 != 0) ? 0 : 1;
      program_set((point % 2 != 0) ? 0 : 1, 1);
      @(negedge core_clk);
      run_segment(segment);
      repeat (point * step) @(negedge core_clk);
      #(0.1);
      if (core_race != 0) begin
        fork
          core_reset_pulse(10.0);
          ahb_write(ADDRESS_CTRL, 32'h0);
        join
      end else begin
        core_reset_pulse(10.0);
      end
      expect_step(STEP_CORE_RESET, 1);
      monitor_close(stripe);
      stripe++;
      if (core_race != 0) begin
        quick_rearm(segment, (point % 2 != 0) ? 0 : 1, kept, quickest_rearm);
        kept_points += int'(kept);
        kept_map = {kept_map, kept ? "K" : "c"};
      end else begin
        rearm();
        run_segment(segment);
      end
      wait_stripes(stripe + 1, stripe_budget(1));
      stripe++;
      ahb_read(ADDRESS_CTRL, status);
      if (status != 32'h1) begin
        fail($sformatf("core reset %0d cycles into the copy: CTRL reads 0x%0h after the next stripe", point * step,
                       status));
      end
    end
    $display("core reset swept over %0d cycles in steps of %0d", 64 * step, step);
    if (core_race != 0) begin
      $display("COMMIT kept across the core reset at %0d of 64 points (K kept, c cleared by the copy): %s",
               kept_points, kept_map);
      $display("quickest re-arm: ENABLE set %0.3f ns after core_rst_n rose", quickest_rearm);
      if (kept_points == 0) begin
        fail("no core reset of the sweep met a copy before its load");
      end
    end
    ahb_read(ADDRESS_IRQ_STATUS, status);
    if ((status & IRQ_FRAME_ERROR) != 0) begin
      fail("framing error raised by a core reset");
    end
    finish_case();
  endtask

  // Re-arm after a core reset that found ENABLE already cleared, as early as STATUS allows. A
  // COMMIT that the reset left set must still refuse writes to the copied registers, and ENABLE
  // is then set alone, so the stripe runs only if that COMMIT is taken.
  task automatic quick_rearm(int segment, int set_index, output bit kept, inout realtime quickest);
    realtime released;
    logic [31:0] ctrl;
    logic [11:0] address;
    released = $realtime;
    expect_step(STEP_REARM, 1);
    poll_register(ADDRESS_STATUS, STATUS_CORE_RESET | STATUS_DISARMED, 0, 4000,
                  "input re-armed after a core reset with ENABLE low", 0);
    ahb_read(ADDRESS_CTRL, ctrl);
    if (ctrl[0]) begin
      fail($sformatf("CTRL reads 0x%0h after ENABLE was cleared in a core reset", ctrl));
    end
    kept = ctrl[1];
    address = table_address(16);
    if (kept) begin
      ahb_clear();
      ahb_add(1, address, ~set_word(set_index, 16));
      ahb_add(0, address);
      ahb_go();
      check_transfer(0, 1, 0, 0, "copied register written with COMMIT kept across a core reset");
      check_transfer(1, 0, set_word(set_index, 16), 32'hFFFFFFFF, "copied register after the refused write");
    end
    run_segment(segment);
    ahb_write(ADDRESS_CTRL, kept ? 32'h1 : 32'h3);
    if ($realtime + HCLK_PERIOD_NS / 2.0 - HCLK_SETTLE_NS - released < quickest) begin
      quickest = $realtime + HCLK_PERIOD_NS / 2.0 - HCLK_SETTLE_NS - released;
    end
  endtask

  // Register reset values and access rules, interrupts, and reprogramming during a capture
  task automatic test_ahb();
    logic [31:0] pattern;
    logic [31:0] status;
    int count_before;
    realtime window_start;
    load_case("ahb");
    set_watchdog(3);

    // Reset values
    ahb_clear();
    ahb_add(0, ADDRESS_CTRL);
    ahb_add(0, ADDRESS_STATUS);
    ahb_add(0, ADDRESS_IRQ_STATUS);
    ahb_add(0, ADDRESS_IRQ_ENABLE);
    for (int word = 0; word < TABLE_WORDS; word++) begin
      ahb_add(0, table_address(word));
    end
    ahb_go();
    for (int read = 0; read < 4; read++) begin
      check_transfer(read, 0, 0, 32'hFFFFFFFF, "reset value");
    end
    for (int word = 0; word < TABLE_WORDS; word++) begin
      check_transfer(4 + word, 0, reset_table_word(word), 32'hFFFFFFFF, "table reset value");
    end

    // hresetn asserted 1.1 ns into the first cycle of an ERROR response
    @(negedge hclk);
    hsel = 1'b1;
    haddr = ADDRESS_IRQ_ENABLE;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd0;
    @(posedge hclk);
    #(1.1);
    if (hreadyout || !hresp) begin
      fail($sformatf("byte write: hreadyout %0b hresp %0b, expected the first cycle of an ERROR response", hreadyout,
                     hresp));
    end
    hresetn = 1'b0;
    #(0.1);
    if (!hreadyout) begin
      fail("hreadyout 0 with hresetn asserted in the first ERROR cycle, before the next hclk edge");
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h3;
    repeat (2) @(negedge hclk);
    ahb_release_reset = 1;
    ahb_clear();
    ahb_add(0, ADDRESS_IRQ_ENABLE);
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h3, 3'd1);
    ahb_add(0, ADDRESS_IRQ_ENABLE);
    ahb_go();
    check_transfer(0, 0, 32'h0, 32'hFFFFFFFF, "IRQ_ENABLE read in the first cycle after hresetn");
    check_transfer(1, 1, 0, 0, "halfword write after hresetn");
    check_transfer(2, 0, 32'h0, 32'hFFFFFFFF, "IRQ_ENABLE after a refused write");

    // Read and write of every table register
    ahb_clear();
    for (int word = 0; word < TABLE_WORDS; word++) begin
      pattern = table_pattern(word);
      ahb_add(1, table_address(word), 32'hFFFFFFFF);
      ahb_add(0, table_address(word));
      ahb_add(1, table_address(word), pattern);
      ahb_add(0, table_address(word));
    end
    ahb_go();
    for (int word = 0; word < TABLE_WORDS; word++) begin
      pattern = table_pattern(word);
      check_transfer(4 * word, 0, 0, 0, "table write");
      check_transfer(4 * word + 1, 0, table_mask(word), 32'hFFFFFFFF, "all ones, masked");
      check_transfer(4 * word + 3, 0, pattern & table_mask(word), 32'hFFFFFFFF, "pattern, masked");
    end

    // Other registers, writes that are ignored and unmapped addresses
    ahb_clear();
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'hFFFFFFFF);
    ahb_add(0, ADDRESS_IRQ_ENABLE);
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h0);
    ahb_add(0, ADDRESS_IRQ_ENABLE);
    ahb_add(1, ADDRESS_IRQ_STATUS, 32'hFFFFFFFF);
    ahb_add(0, ADDRESS_IRQ_STATUS);
    ahb_add(1, ADDRESS_ID, 32'hFFFFFFFF);
    ahb_add(0, ADDRESS_ID);
    ahb_add(1, ADDRESS_STATUS, 32'hFFFFFFFF);
    ahb_add(0, ADDRESS_STATUS);
    ahb_add(1, ADDRESS_CTRL, 32'hFFFFFFFD);
    ahb_add(0, ADDRESS_CTRL);
    ahb_add(1, ADDRESS_CTRL, 32'h0);
    ahb_add(0, ADDRESS_CTRL);
    ahb_go();
    check_transfer(1, 0, 32'h3, 32'hFFFFFFFF, "IRQ_ENABLE all ones");
    check_transfer(3, 0, 32'h0, 32'hFFFFFFFF, "IRQ_ENABLE cleared");
    check_transfer(5, 0, 32'h0, 32'hFFFFFFFF, "IRQ_STATUS with no event");
    check_transfer(7, 0, {14'd0, 10'd768, 8'(lanes)}, 32'hFFFFFFFF, "ID after a write");
    check_transfer(9, 0, 32'h0, 32'hFFFFFFFF, "STATUS after a write");
    check_transfer(11, 0, 32'h1, 32'hFFFFFFFF, "CTRL ENABLE alone");
    check_transfer(13, 0, 32'h0, 32'hFFFFFFFF, "CTRL cleared");
    for (int read = 0; read < 14; read += 2) begin
      check_transfer(read, 0, 0, 0, "register write");
    end

    ahb_clear();
    ahb_add(1, 12'h024, 32'hFFFFFFFF);
    ahb_add(1, 12'h0FC, 32'hFFFFFFFF);
    ahb_add(1, 12'h164, 32'hFFFFFFFF);
    ahb_add(1, 12'h1FC, 32'hFFFFFFFF);
    ahb_add(1, 12'h300, 32'hFFFFFFFF);
    ahb_add(1, 12'h7FC, 32'hFFFFFFFF);
    ahb_add(1, 12'hFFC, 32'hFFFFFFFF);
    ahb_add(0, 12'h024);
    ahb_add(0, 12'h0FC);
    ahb_add(0, 12'h164);
    ahb_add(0, 12'h1FC);
    ahb_add(0, 12'h300);
    ahb_add(0, 12'h7FC);
    ahb_add(0, 12'hFFC);
    for (int word = 0; word < TABLE_WORDS; word++) begin
      ahb_add(0, table_address(word));
    end
    ahb_go();
    for (int read = 0; read < 14; read++) begin
      check_transfer(read, 0, 32'h0, 32'hFFFFFFFF, "unmapped address");
    end
    for (int word = 0; word < TABLE_WORDS; word++) begin
      pattern = table_pattern(word);
      check_transfer(14 + word, 0, pattern & table_mask(word), 32'hFFFFFFFF, "table after unmapped writes");
    end

    // Sizes other than 32 bits, misaligned addresses, IDLE, BUSY and a deselected transfer
    ahb_clear();
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h3, 3'd0);
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h3, 3'd1);
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h3, 3'd3);
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h3, 3'd7);
    ahb_add(0, ADDRESS_IRQ_ENABLE, 32'h0, 3'd0);
    ahb_add(0, ADDRESS_IRQ_ENABLE, 32'h0, 3'd1);
    ahb_add(1, ADDRESS_IRQ_ENABLE + 12'd1, 32'h3);
    ahb_add(1, ADDRESS_IRQ_ENABLE + 12'd2, 32'h3);
    ahb_add(1, ADDRESS_IRQ_ENABLE + 12'd3, 32'h3);
    ahb_add(1, ADDRESS_SPATIAL + 12'd2, 32'hFF);
    ahb_add(0, ADDRESS_IRQ_ENABLE + 12'd2);
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h3, 3'd2, 2'b00);
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h3, 3'd2, 2'b01);
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h3, 3'd2, 2'b10, 0);
    ahb_add(0, ADDRESS_IRQ_ENABLE);
    ahb_add(0, ADDRESS_SPATIAL);
    ahb_go();
    for (int xfer = 0; xfer < 11; xfer++) begin
      check_transfer(xfer, 1, 0, 0, "wrong size or misaligned");
    end
    check_transfer(14, 0, 32'h0, 32'hFFFFFFFF, "IRQ_ENABLE after refused, idle and deselected writes");
    check_transfer(15, 0, table_pattern(4) & 32'hFF, 32'hFFFFFFFF, "SPATIAL[0] after a misaligned write");

    // Back to back, with an ERROR between two good transfers
    ahb_clear();
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h1);
    ahb_add(0, ADDRESS_IRQ_ENABLE);
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h3, 3'd0);
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h2);
    ahb_add(0, ADDRESS_IRQ_ENABLE);
    ahb_add(0, ADDRESS_IRQ_ENABLE + 12'd1);
    ahb_add(0, ADDRESS_IRQ_ENABLE);
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h0);
    ahb_go();
    check_transfer(1, 0, 32'h1, 32'hFFFFFFFF, "read right after a write");
    check_transfer(2, 1, 0, 0, "byte write between good transfers");
    check_transfer(4, 0, 32'h2, 32'hFFFFFFFF, "write right after an ERROR");
    check_transfer(5, 1, 0, 0, "misaligned read");
    check_transfer(6, 0, 32'h2, 32'hFFFFFFFF, "read after a misaligned read");

    // COMMIT without ENABLE: copied registers refuse writes
    ctrl_enable = 0;
    program_set(0, 1);
    ahb_expect(ADDRESS_CTRL, 32'h2, "CTRL after COMMIT");
    ahb_read(ADDRESS_STATUS, status);
    if ((status & STATUS_COPY_PENDING) == 0) begin
      fail("STATUS.COPY_PENDING is 0 with COMMIT set");
    end
    for (int word = 0; word < TABLE_WORDS; word += 7) begin
      ahb_write_refused(table_address(word), ~set_word(0, word), "COMMIT pending");
      ahb_expect(table_address(word), set_word(0, word), "copied register after a refused write");
    end
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    ahb_write(ADDRESS_CTRL, 32'h0);
    ahb_expect(ADDRESS_CTRL, 32'h2, "writing 0 leaves COMMIT");
    ahb_write(ADDRESS_CTRL, 32'h2);
    ahb_expect(ADDRESS_CTRL, 32'h2, "COMMIT set twice");
    ctrl_enable = 1;
    ahb_write(ADDRESS_CTRL, 32'h3);

    // The first stripe takes the copy
    run_segment(0);
    wait_beats(0, 1, stripe_budget(stripe_height(0)));
    ahb_expect(ADDRESS_CTRL, 32'h1, "COMMIT cleared by the copy");
    ahb_read(ADDRESS_STATUS, status);
    if ((status & (STATUS_STRIPE_ACTIVE | STATUS_COPY_PENDING)) != STATUS_STRIPE_ACTIVE) begin
      fail($sformatf("STATUS 0x%0h during a stripe, expected STRIPE_ACTIVE alone", status));
    end

    // New tables during the capture, committed for the next stripe
    program_set(1, 1);
    ahb_write_refused(ADDRESS_SPATIAL + 12'd48, 32'h12, "COMMIT pending during a stripe");
    run_segment(1);
    wait_stripes(1, stripe_budget(stripe_height(0)));
    poll_register(ADDRESS_IRQ_STATUS, 32'h3, IRQ_STRIPE_DONE, 2000, "stripe done with interrupts disabled");
    if (irq) begin
      fail("irq high with IRQ_ENABLE 0");
    end

    // irq follows IRQ_ENABLE one cycle later
    ahb_write(ADDRESS_IRQ_ENABLE, IRQ_STRIPE_DONE);
    check_irq_pin(0, "irq in the cycle that IRQ_ENABLE is written");
    check_irq_pin(1, "irq one cycle after IRQ_ENABLE is written");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    @(negedge hclk);
    check_irq_pin(0, "irq one cycle after IRQ_ENABLE is cleared");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h3);
    ahb_write(ADDRESS_IRQ_STATUS, IRQ_FRAME_ERROR);
    expect_irq_status(IRQ_STRIPE_DONE, "clearing the other bit");
    check_irq_pin(1, "irq with STRIPE_DONE pending");
    ahb_write(ADDRESS_IRQ_STATUS, IRQ_STRIPE_DONE);
    @(negedge hclk);
    check_irq_pin(0, "irq one cycle after IRQ_STATUS is cleared");

    // ENABLE cleared during a stripe lets it finish
    wait_beats(1, 1, stripe_budget(stripe_height(1)));
    ahb_write(ADDRESS_CTRL, 32'h0);
    ctrl_enable = 0;

    // Writes of 1 to IRQ_STATUS in every cycle across the stripe's done event
    wait_beats(1, 128 * stripe_lines(1) - 8, stripe_budget(stripe_height(1)));
    count_before = irq_high_samples;
    window_start = $realtime;
    ahb_clear();
    for (int write = 0; write < 300; write++) begin
      ahb_add(1, ADDRESS_IRQ_STATUS, 32'h3);
    end
    ahb_go();
    if (monitor_stripe < 2 || stripe_end_time[1] < window_start) begin
      fail("the stripe did not end inside the window of IRQ_STATUS writes");
    end
    if (irq_high_samples == count_before) begin
      fail("a stripe done event that met a write of 1 to IRQ_STATUS was lost");
    end
    repeat (3) @(negedge hclk);
    expect_irq_status(32'h0, "IRQ_STATUS after the writes");

    // With ENABLE 0 the next stripe waits
    count_before = monitor_total;
    run_segment(2);
    repeat (6000) @(negedge core_clk);
    if (monitor_total != count_before) begin
      fail("a stripe started with CTRL.ENABLE 0");
    end
    ahb_read(ADDRESS_STATUS, status);
    if ((status & STATUS_STRIPE_ACTIVE) != 0) begin
      fail("STATUS.STRIPE_ACTIVE with CTRL.ENABLE 0");
    end
    ctrl_enable = 1;
    ahb_write(ADDRESS_CTRL, 32'h1);
    wait_stripes(3, stripe_budget(stripe_height(2)));
    poll_register(ADDRESS_IRQ_STATUS, 32'h3, IRQ_STRIPE_DONE, 2000, "stripe done after ENABLE");
    finish_case();
  endtask

  // Table extremes and every fallback of the blend
  task automatic test_tables();
    int stripe;
    load_case("tables");
    set_watchdog(2);
    stripe = 0;
    while (step_index < step_count) begin
      program_set(step_argument(step_index) & 32'hFFFF, 1);
      run_segment(step_argument(step_index));
      stripe++;
      wait_stripes(stripe, stripe_budget(stripe_height(stripe - 1)));
      stripe_done_event($sformatf("table stripe %0d done", stripe - 1));
    end
    finish_case();
  endtask

  // One beat lost in rows 9 to 17 of a stripe, with both inputs at full rate or slow, each loss
  // followed by a good stripe. The list follows LATE_LOSSES in model/gen_cases.py.
  localparam int LATE_LOSSES = 10;

  int late_row [LATE_LOSSES] = '{9, 9, 10, 11, 12, 17, 9, 9, 11, 13};
  int late_beat [LATE_LOSSES] = '{40, 127, 64, 100, 10, 90, 5, 70, 20, 120};
  bit late_flash [LATE_LOSSES] = '{0, 0, 0, 0, 0, 0, 1, 0, 0, 0};
  bit late_slow [LATE_LOSSES] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1};

  task automatic test_frame_late_row();
    string  what;
    string  source;
    string  rate;
    int     broken;
    int     beat_cycles;
    int     quiet;
    int     total;
    longint line_cycles;
    longint began;
    longint limit;
    logic [31:0] status;
    load_case("frame_late_row");
    set_watchdog(3);
    line_cycles = 768 * cycles_per_pixel;
    for (int loss = 0; loss < LATE_LOSSES; loss++) begin
      source = late_flash[loss] ? "flash" : "ambient";
      rate = late_slow[loss] ? "slow" : "at full rate";
      what = $sformatf("%s beat %0d of row %0d lost, inputs %s", source, late_beat[loss], late_row[loss], rate);
      broken = 2 * loss;

      // Broken stripe
      program_set(step_argument(step_index) & 32'hFFFF, 1);
      if (late_slow[loss]) begin
        source_gap_percent = '{100, 100};
        source_gap_min = '{20, 20};
        source_gap_max = '{40, 40};
        beat_cycles = 41;
      end else begin
        source_gap_percent = '{0, 0};
        beat_cycles = 6 * cycles_per_pixel;
      end
      run_segment(step_argument(step_index));
      began = core_cycles;

      // Every beat of the stripe taken, by the write or by the disarmed input
      limit = began + longint'(late_row[loss] + 2) * 128 * beat_cycles + 4 * line_cycles;
      while (!(sources_idle() || core_cycles > limit)) begin
        @(negedge core_clk);
      end
      if (!sources_idle()) begin
        fail($sformatf("%s: inputs blocked %0d cycles after the stripe began (%0d ambient, %0d flash beats left), output stopped at line %0d beat %0d",
                       what, core_cycles - began, source_remaining[0], source_remaining[1], monitor_beat / 128,
                       monitor_beat % 128));
        return;
      end

      // Output of the broken stripe ends at a line boundary
      limit = core_cycles + 4 * line_cycles;
      quiet = 0;
      total = monitor_total;
      while (!(quiet > 2 * line_cycles || core_cycles > limit)) begin
        @(negedge core_clk);
        quiet = (monitor_total == total) ? quiet + 1 : 0;
        total = monitor_total;
      end
      if (quiet <= 2 * line_cycles || monitor_stripe != broken || monitor_beat % 128 != 0) begin
        fail($sformatf("%s: output of the broken stripe still running or stopped at line %0d beat %0d",
                       what, monitor_beat / 128, monitor_beat % 128));
        return;
      end
      poll_register(ADDRESS_STATUS, STATUS_FRAME_ERROR | STATUS_DISARMED, STATUS_FRAME_ERROR | STATUS_DISARMED, 2000,
                    {what, ": STATUS.FRAME_ERROR and DISARMED"});
      ahb_read(ADDRESS_IRQ_STATUS, status);
      if (status != IRQ_FRAME_ERROR) begin
        fail($sformatf("%s: IRQ_STATUS 0x%0h, expected FRAME_ERROR alone", what, status));
      end
      clear_irq_status();
      rearm();
      poll_register(ADDRESS_STATUS, 32'h1F, 32'h0, 200, {what, ": STATUS after the re-arm"});

      // Good stripe
      program_set(step_argument(step_index) & 32'hFFFF, 1);
      source_gap_percent = '{0, 0};
      run_segment(step_argument(step_index));
      began = core_cycles;
      limit = began + stripe_budget(stripe_height(broken + 1));
      while (!(monitor_stripe > broken + 1 || core_cycles > limit)) begin
        @(negedge core_clk);
      end
      if (monitor_stripe <= broken + 1) begin
        fail($sformatf("%s: stripe after the framing error incomplete %0d cycles after it began, output at stripe %0d line %0d beat %0d",
                       what, core_cycles - began, monitor_stripe, monitor_beat / 128, monitor_beat % 128));
        return;
      end
      stripe_done_event({what, ": stripe done after the framing error"});
      poll_register(ADDRESS_STATUS, 32'h1F, 32'h0, 2000, {what, ": STATUS after the good stripe"});
      $display("%s: next stripe done %0d cycles after it began", what, stripe_end_cycle[broken + 1] - began);
    end
    finish_case();
  endtask

  // Cycles for which a COMMIT that no stripe can take yet must stay set
  localparam int COMMIT_HOLD_CYCLES = 40;

  // A stripe that ENABLE or hresetn alone meets in mid-flight, a core reset during a table rewrite,
  // hresetn alone in each hclk cycle from a stripe's offer to past its copy, and COMMIT right after
  // a hresetn that meets a copy
  task automatic test_recovery();
    int race_reset_cycles;
    int second_reset_gap;
    int commit_cycle;
    int commit_writes;
    int count_before;
    int stripe;
    int points;
    logic [31:0] status;
    load_case("recovery");
    set_watchdog(3);

    // ENABLE cleared at the first output line of a 24-line stripe, which still runs to its end
    program_set(0, 1);
    run_segment(0);
    wait_beats(0, 128, stripe_budget(stripe_height(0)));
    ctrl_enable = 0;
    ahb_write(ADDRESS_CTRL, 32'h0);
    wait_stripes(1, stripe_budget(stripe_height(0)));
    stripe_done_event("stripe done after ENABLE was cleared in it");

    // The next stripe waits for ENABLE
    count_before = monitor_total;
    run_segment(0);
    repeat (6000) @(negedge core_clk);
    if (monitor_total != count_before) begin
      fail("a stripe started with CTRL.ENABLE 0");
    end
    ctrl_enable = 1;
    ahb_write(ADDRESS_CTRL, 32'h1);
    wait_stripes(2, stripe_budget(stripe_height(1)));
    stripe_done_event("stripe done after ENABLE was set again");

    // hresetn alone at output line 2, and nothing written after it: ENABLE stays 0
    run_segment(0);
    wait_beats(2, 256, stripe_budget(stripe_height(2)));
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    expect_step(STEP_FABRIC_RESET, 0);
    wait_stripes(3, stripe_budget(stripe_height(2)));
    stripe_done_event("stripe done after hresetn alone in it");
    ahb_expect(ADDRESS_CTRL, 32'h0, "CTRL after hresetn");

    // Half of a new table set written without COMMIT, then a core reset: the stripe after the
    // re-arm waits until the whole set is written and committed
    ctrl_enable = 1;
    program_set(1, 1);
    run_segment(1);
    wait_stripes(4, stripe_budget(stripe_height(3)));
    stripe_done_event("stripe before the core reset");
    ahb_clear();
    for (int word = 0; word < TABLE_WORDS / 2; word++) begin
      ahb_add(1, table_address(word), set_word(2, word));
    end
    ahb_go();
    @(negedge core_clk);
    #(0.1);
    core_reset_pulse(10.0);
    expect_step(STEP_CORE_RESET, 0);
    rearm();
    count_before = monitor_total;
    run_segment(2);
    repeat (6000) @(negedge core_clk);
    if (monitor_total != count_before) begin
      fail("a stripe started after a core reset without COMMIT");
    end
    ahb_read(ADDRESS_STATUS, status);
    if ((status & STATUS_STRIPE_ACTIVE) != 0) begin
      fail("STATUS.STRIPE_ACTIVE after a core reset without COMMIT");
    end
    program_set(2, 1);
    wait_stripes(5, stripe_budget(stripe_height(4)));
    stripe_done_event("stripe on the set committed after the core reset");
    ahb_expect(ADDRESS_CTRL, 32'h1, "COMMIT cleared by the copy after the core reset");

    // hresetn alone, two cycles long, started in each hclk cycle after a stripe is offered. A
    // stripe on the same set comes first, because a stripe that meets the reset before its copy
    // may start on the working copy that it finds.
    program_set(3, 1);
    run_segment(3);
    wait_stripes(6, stripe_budget(1));
    stripe = 6;
    points = 0;
    while (step_code(step_index) == STEP_RUN && step_code(step_index + 1) == STEP_FABRIC_RESET) begin
      run_segment(3);
      repeat (points) @(negedge hclk);
      hresetn = 1'b0;
      repeat (2) @(negedge hclk);
      expect_step(STEP_FABRIC_RESET, 0);
      ahb_release_reset = 1;
      program_set(3, 1);
      stripe++;
      wait_stripes(stripe, stripe_budget(1));
      points++;
    end
    $display("hresetn swept over %0d hclk cycles from the stripe offer", points);

    // hresetn alone, two cycles long, while the copy of a stripe is open, started in each hclk
    // cycle from the stripe's offer. COMMIT follows in the first cycle after it, and
    // STRIPE_LINES = 1 is written until that copy has been taken and then committed. The
    // request of the copy may still be crossing, but the new COMMIT must wait for the next
    // stripe. A stripe on the sweep's set takes any COMMIT that its last reset left, and both
    // resets before each point leave no working copy to start on.
    run_segment(3);
    stripe++;
    wait_stripes(stripe, stripe_budget(1));

    // Variants of the hresetn that meets the copy: its length in cycles, a second one once that
    // many edges have seen the first released, the cycle of the COMMIT after it, and that many
    // COMMIT writes back to back, which reach into the first copy after the hold-off
    if (!$value$plusargs("copy_race_reset=%d", race_reset_cycles)) begin
      race_reset_cycles = 2;
    end
    if (!$value$plusargs("copy_race_second=%d", second_reset_gap)) begin
      second_reset_gap = 0;
    end
    if (!$value$plusargs("copy_race_commit=%d", commit_cycle)) begin
      commit_cycle = 1;
    end
    if (!$value$plusargs("copy_race_burst=%d", commit_writes)) begin
      commit_writes = 1;
    end
    if (race_reset_cycles < 2 || second_reset_gap < 0 || commit_cycle < 1 || commit_writes < 1) begin
      fail("copy_race_reset must be 2 or more, copy_race_commit and copy_race_burst 1 or more");
    end
    for (int point = 0; step_code(step_index + 1) == STEP_FABRIC_RESET; point++) begin
      @(negedge core_clk);
      #(0.1);
      core_reset_pulse(10.0);
      expect_step(STEP_CORE_RESET, point > 0);
      if (point > 0) begin
        monitor_close(stripe);
        stripe++;
      end
      @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      expect_step(STEP_FABRIC_RESET, 0);
      ahb_release_reset = 1;
      rearm();
      commit_reset_set();
      run_segment(step_argument(step_index));
      repeat (point) @(negedge hclk);
      hresetn = 1'b0;
      repeat (race_reset_cycles - 1) @(negedge hclk);
      expect_step(STEP_FABRIC_RESET, 0);
      if (second_reset_gap > 0) begin
        second_fabric_reset(second_reset_gap, race_reset_cycles);
      end
      release_fabric_reset(commit_cycle);
      commit_reset_set(commit_writes);
      commit_height();
      repeat (COMMIT_HOLD_CYCLES) @(negedge hclk);
      ahb_expect(ADDRESS_CTRL, 32'h3, $sformatf("COMMIT after the copy that hresetn met %0d hclk cycles after the offer",
                                                point));
    end
    @(negedge core_clk);
    #(0.1);
    core_reset_pulse(10.0);
    expect_step(STEP_CORE_RESET, 1);
    monitor_close(stripe);
    stripe++;
    rearm();
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h3);
    run_segment(step_argument(step_index));
    wait_beats(stripe, 1, stripe_budget(1));
    ahb_expect(ADDRESS_CTRL, 32'h1, "COMMIT cleared by the copy of the next stripe");
    stripe_done_in_fabric_reset(stripe);
    finish_case();
  endtask

  // The last output beat of a stripe is held, and taken 2 hclk cycles into an hresetn of 8 cycles.
  // STRIPE_DONE must be set once the reset and its two settle cycles are over, so it still reads 0
  // in the first cycle after the release, and irq must rise with IRQ_ENABLE written again.
  task automatic stripe_done_in_fabric_reset(int stripe);
    wait_beats(stripe, 128 * stripe_lines(stripe) - 1, stripe_budget(1));
    sink_hold = 1;
    while (!out_tvalid) begin
      @(negedge core_clk);
    end
    if (monitor_stripe != stripe || monitor_beat != 128 * stripe_lines(stripe) - 1) begin
      fail($sformatf("stripe %0d: the beat held before hresetn is beat %0d of stripe %0d, expected its last",
                     stripe, monitor_beat, monitor_stripe));
    end

    repeat (2) @(posedge hclk);
    #(0.1);
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    sink_hold = 0;
    repeat (6) @(posedge hclk);
    ahb_release_reset = 1;
    ahb_clear();
    ahb_add(0, ADDRESS_IRQ_STATUS);
    ahb_add(1, ADDRESS_IRQ_ENABLE, 32'h3);
    ahb_go();
    check_transfer(0, 0, 32'h0, 32'hFFFFFFFF, "IRQ_STATUS in the first cycle after hresetn, within its settle cycles");
    check_transfer(1, 0, 0, 0, "IRQ_ENABLE written after hresetn");
    if (monitor_stripe <= stripe) begin
      fail($sformatf("stripe %0d: last output beat not taken during hresetn", stripe));
    end

    repeat (15) @(negedge hclk);
    expect_irq_status(IRQ_STRIPE_DONE, "last output beat taken while hresetn was low");
    check_irq_pin(1, "STRIPE_DONE raised during hresetn and enabled after it");
  endtask

  // Programs a table set that differs from the reset values in STRIPE_LINES at most. The
  // registers hold the reset values or this set already, so only STRIPE_LINES is written, until
  // it is taken, and then ENABLE and COMMIT.
  task automatic commit_height();
    int set_index;
    logic [31:0] lines;
    set_index = step_argument(step_index) & 32'hFFFF;
    expect_step(STEP_PROGRAM, set_index | (1 << 16));
    check_reset_set(set_index);
    lines = set_word(set_index, 0);
    for (int attempt = 0; attempt < 64; attempt++) begin
      ahb_clear();
      ahb_add(1, ADDRESS_STRIPE_LINES, lines);
      ahb_go();
      if (!xfer_error[0]) begin
        ahb_write(ADDRESS_CTRL, 32'h3);
        return;
      end
    end
    fail($sformatf("STRIPE_LINES refused 64 times in a row for table set %0d", set_index));
  endtask

  // Commits the reset set, which the registers hold after a fabric reset, by a CTRL write alone
  // or by that many back to back
  task automatic commit_reset_set(int writes = 1);
    int set_index;
    set_index = step_argument(step_index) & 32'hFFFF;
    expect_step(STEP_PROGRAM, set_index | (1 << 16));
    check_reset_set(set_index);
    if (set_word(set_index, 0) != reset_table_word(0)) begin
      fail($sformatf("table set %0d is not the reset set", set_index));
    end
    if (writes == 1) begin
      ahb_write(ADDRESS_CTRL, 32'h3);
    end else begin
      ahb_clear();
      for (int write = 0; write < writes; write++) begin
        ahb_add(1, ADDRESS_CTRL, 32'h3);
      end
      ahb_go();
      for (int write = 0; write < writes; write++) begin
        check_transfer(write, 0, 0, 0, $sformatf("COMMIT write %0d of %0d after hresetn", write + 1, writes));
      end
    end
  endtask

  // Ends hresetn so that the address phase of the next transfer falls in the given cycle after it
  task automatic release_fabric_reset(int cycle);
    if (cycle <= 1) begin
      ahb_release_reset = 1;
    end else begin
      @(negedge hclk);
      hresetn = 1'b1;
      repeat (cycle - 2) @(negedge hclk);
    end
  endtask

  // Ends hresetn with COMMIT written in the first cycle after it, and asserts it again for the
  // given length once gap edges have seen it high. With a gap of one the write meets the reset.
  task automatic second_fabric_reset(int gap, int cycles);
    ahb_release_reset = 1;
    fork
      ahb_write(ADDRESS_CTRL, 32'h3);
      begin
        @(negedge hclk);
        repeat (gap) @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    repeat (cycles - 1) @(negedge hclk);
  endtask

  function automatic void check_reset_set(int set_index);
    for (int word = 1; word < TABLE_WORDS; word++) begin
      if (set_word(set_index, word) != reset_table_word(word)) begin
        fail($sformatf("table set %0d differs from the reset values in word %0d", set_index, word));
      end
    end
  endfunction

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_draws(seed);
    start_up();
    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "alternating":  test_alternating();
      "heights":      test_heights();
      "backpressure": test_backpressure();
      "framing":      test_framing();
      "resets":       test_resets();
      "reset_min":    test_reset_min();
      "ahb":          test_ahb();
      "tables":       test_tables();
      "frame_late_row": test_frame_late_row();
      "recovery":     test_recovery();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    repeat (20) @(negedge core_clk);
    finish_bench();
  end

endmodule
