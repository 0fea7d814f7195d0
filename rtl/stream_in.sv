// Stream input: skid buffers, beat-pair join, framing check and stripe sequencing.
module stream_in (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic        unit_clk,             // also clocks the line buffers and SRAMs

  input  logic        amb_tvalid,
  output logic        amb_tready,
  input  logic [59:0] amb_tdata,
  input  logic        amb_tlast,
  input  logic        amb_tuser,
  input  logic        flash_tvalid,
  output logic        flash_tready,
  input  logic [59:0] flash_tdata,
  input  logic        flash_tlast,
  input  logic        flash_tuser,

  input  logic        enable,
  input  logic [11:0] stripe_lines,
  output logic        copy_request,
  input  logic        tables_ready,
  input  logic        window_idle,
  input  logic        datapath_busy,

  output logic        lines_open,
  output logic        pair_valid,
  output logic [59:0] pair_ambient,
  output logic [59:0] pair_flash,
  input  logic        pair_taken,
  output logic [11:0] write_row,
  output logic [6:0]  write_word,

  output logic        stripe_start,
  output logic        stripe_abort,
  output logic        stripe_active,
  output logic        frame_error_active,
  output logic        disarmed,
  output logic        frame_error_event
);

  typedef enum logic [2:0] {
    STATE_IDLE,     // waiting for a stripe start
    STATE_TAKE,     // taking the stripe's lines
    STATE_FLUSH,    // all lines taken, output still owed
    STATE_DISARMED  // discarding every beat until ENABLE is seen low with both inputs empty
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        root_enable;
  logic        keep_open;
  logic        ready_armed;
  logic        allow_ready;

  logic        amb_valid;
  logic [61:0] amb_head;
  logic        amb_pop;
  logic        flash_valid;
  logic [61:0] flash_head;
  logic        flash_pop;

  logic        amb_user;
  logic        amb_last;
  logic        flash_user;
  logic        flash_last;
  logic        pair_present;
  logic        start_pair;
  logic        expect_user;
  logic        expect_last;
  logic        position_error;
  logic        frame_error;
  logic        framed;
  logic        inputs_empty;
  logic        rearm;
  logic        output_ended;
  logic        start_ready;
  logic        accept;
  logic        last_line;

  // ROOT CLOCK GATE
  assign keep_open = reset
                   | amb_tvalid
                   | flash_tvalid
                   | amb_valid
                   | flash_valid
                   | (state != STATE_IDLE)
                   | copy_request;

  always_ff @(posedge clk) begin
    root_enable <= keep_open;
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // READY RELEASE
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      ready_armed <= 1'b0;
    end else begin
      ready_armed <= 1'b1;
    end
  end

  // Each ready flop samples keep_open on the same edge as the enable flop, so ready is never
  // high in a cycle whose closing edge the gate suppresses.
  assign allow_ready = keep_open & ready_armed;

  // SKID BUFFERS
  skid_buffer #(.WIDTH(62)) u_amb_skid (
    .clk       (unit_clk),
    .reset     (reset),
    .allow     (allow_ready),
    .in_valid  (amb_tvalid),
    .in_ready  (amb_tready),
    .in_data   ({amb_tuser, amb_tlast, amb_tdata}),
    .out_valid (amb_valid),
    .out_data  (amb_head),
    .out_pop   (amb_pop)
  );

  skid_buffer #(.WIDTH(62)) u_flash_skid (
    .clk       (unit_clk),
    .reset     (reset),
    .allow     (allow_ready),
    .in_valid  (flash_tvalid),
    .in_ready  (flash_tready),
    .in_data   ({flash_tuser, flash_tlast, flash_tdata}),
    .out_valid (flash_valid),
    .out_data  (flash_head),
    .out_pop   (flash_pop)
  );

  // FRAMING CHECK
  assign amb_user = amb_head[61];
  assign amb_last = amb_head[60];
  assign flash_user = flash_head[61];
  assign flash_last = flash_head[60];
  assign pair_present = amb_valid & flash_valid;
  assign start_pair = amb_user & flash_user & !amb_last & !flash_last;

  assign expect_user = (write_row == 12'd0) & (write_word == 7'd0);
  assign expect_last = write_word == 7'd127;
  assign position_error = (amb_user != expect_user)
                        | (flash_user != expect_user)
                        | (amb_last != expect_last)
                        | (flash_last != expect_last);

  always_comb begin
    frame_error = 1'b0;
    if (pair_present) begin
      if (state == STATE_IDLE) begin
        frame_error = !start_pair;
      end else if (state == STATE_TAKE) begin
        frame_error = position_error;
      end
    end
  end

  // After a framing error or a core reset the inputs are discarded until software has stopped
  // both streams and cleared ENABLE. A drain that stopped at the next tuser beats could pair
  // frames of two different stripes for good.
  assign inputs_empty = !amb_valid & !flash_valid & !amb_tvalid & !flash_tvalid;
  assign rearm = !enable & inputs_empty & output_ended;

  // JOIN AND POPS
  assign pair_valid = (state == STATE_TAKE) & pair_present & !position_error;
  assign pair_ambient = amb_head[59:0];
  assign pair_flash = flash_head[59:0];

  always_comb begin
    amb_pop = 1'b0;
    flash_pop = 1'b0;
    if (state == STATE_DISARMED) begin
      amb_pop = amb_valid;
      flash_pop = flash_valid;
    end else if (pair_taken) begin
      amb_pop = 1'b1;
      flash_pop = 1'b1;
    end
  end

  // STRIPE START
  assign output_ended = window_idle & !datapath_busy;
  assign start_ready = (state == STATE_IDLE) & pair_present & start_pair & enable & output_ended;
  assign accept = copy_request & tables_ready;

  always_ff @(posedge unit_clk) begin
    if (reset | accept) begin
      copy_request <= 1'b0;
    end else if (start_ready) begin
      copy_request <= 1'b1;
    end
  end

  // POSITION
  assign last_line = write_row == stripe_lines - 12'd1;

  always_ff @(posedge unit_clk) begin
    if (reset | (state == STATE_IDLE)) begin
      write_row <= 12'd0;
      write_word <= 7'd0;
    end else if (pair_taken) begin
      write_word <= write_word + 7'd1;
      if (expect_last) begin
        write_row <= write_row + 12'd1;
      end
    end
  end

  // STRIPE STATE
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (frame_error) begin
          state_next = STATE_DISARMED;
        end else if (accept) begin
          state_next = STATE_TAKE;
        end
      end
      STATE_TAKE: begin
        if (frame_error) begin
          state_next = STATE_DISARMED;
        end else if (pair_taken & expect_last & last_line) begin
          state_next = STATE_FLUSH;
        end
      end
      STATE_FLUSH: begin
        if (output_ended) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_DISARMED: begin
        if (rearm) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      state <= STATE_DISARMED;
      framed <= 1'b0;
      stripe_active <= 1'b0;
      frame_error_active <= 1'b0;
      disarmed <= 1'b1;
      stripe_start <= 1'b0;
      stripe_abort <= 1'b0;
      frame_error_event <= 1'b0;
    end else begin
      state <= state_next;
      framed <= (state_next == STATE_DISARMED) & (framed | frame_error);
      stripe_active <= (state_next == STATE_TAKE) | (state_next == STATE_FLUSH);
      frame_error_active <= (state_next == STATE_DISARMED) & (framed | frame_error);
      disarmed <= state_next == STATE_DISARMED;
      stripe_start <= (state == STATE_IDLE) & !frame_error & accept;
      stripe_abort <= (state == STATE_TAKE) & frame_error;
      frame_error_event <= frame_error;
    end
  end

  assign lines_open = state != STATE_IDLE;

endmodule
