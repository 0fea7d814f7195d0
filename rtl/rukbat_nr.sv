// Rukbat-NR: flash/no-flash joint bilateral luma denoiser.
module rukbat_nr #(
  parameter int LANES = 9
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        amb_tvalid,
  output logic        amb_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] amb_tdata,                  // bits 63:60 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        amb_tlast,
  input  logic        amb_tuser,

  input  logic        flash_tvalid,
  output logic        flash_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] flash_tdata,                // bits 63:60 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        flash_tlast,
  input  logic        flash_tuser,

  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [63:0] out_tdata,
  output logic        out_tlast,
  output logic        out_tuser,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,                    // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The window issues a pixel only against room in the output FIFO, counted in pixels.
  localparam int OUTPUT_DEPTH = 4;
  localparam int OUTPUT_CREDITS = 6 * OUTPUT_DEPTH;

  // RESET
  logic reset;

  reset_sync u_reset_sync (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  // STREAM INPUT
  logic              line_clock;
  logic              lines_open;
  logic              pair_valid;
  logic [59:0]       pair_ambient;
  logic [59:0]       pair_flash;
  logic              pair_taken;
  logic [11:0]       write_row;
  logic [6:0]        write_word;
  logic              copy_request;
  logic              tables_ready;
  logic              stripe_start;
  logic              stripe_abort;
  logic              stripe_active;
  logic              frame_error_active;
  logic              disarmed;
  logic              frame_error_event;
  logic              enable;
  logic [11:0]       stripe_lines;
  logic              window_idle;
  logic              datapath_busy;

  stream_in u_stream_in (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .unit_clk           (line_clock),
    .amb_tvalid         (amb_tvalid),
    .amb_tready         (amb_tready),
    .amb_tdata          (amb_tdata[59:0]),
    .amb_tlast          (amb_tlast),
    .amb_tuser          (amb_tuser),
    .flash_tvalid       (flash_tvalid),
    .flash_tready       (flash_tready),
    .flash_tdata        (flash_tdata[59:0]),
    .flash_tlast        (flash_tlast),
    .flash_tuser        (flash_tuser),
    .enable             (enable),
    .stripe_lines       (stripe_lines),
    .copy_request       (copy_request),
    .tables_ready       (tables_ready),
    .window_idle        (window_idle),
    .datapath_busy      (datapath_busy),
    .lines_open         (lines_open),
    .pair_valid         (pair_valid),
    .pair_ambient       (pair_ambient),
    .pair_flash         (pair_flash),
    .pair_taken         (pair_taken),
    .write_row          (write_row),
    .write_word         (write_word),
    .stripe_start       (stripe_start),
    .stripe_abort       (stripe_abort),
    .stripe_active      (stripe_active),
    .frame_error_active (frame_error_active),
    .disarmed           (disarmed),
    .frame_error_event  (frame_error_event)
  );

  // LINE BUFFERS
  logic [4:0]        slot;
  logic [15*64-1:0]  read_data;
  logic [14:0]       window_read_enable;
  logic [15*8-1:0]   window_read_address;
  logic [14:0]       match_read_enable;
  logic [15*8-1:0]   match_read_address;
  logic [11:0]       output_row;
  logic [7:0]        output_word;

  line_buffers #(.LANES(LANES)) u_line_buffers (
    .clk                 (line_clock),
    .reset               (reset),
    .lines_open          (lines_open),
    .pair_valid          (pair_valid),
    .pair_ambient        (pair_ambient),
    .pair_flash          (pair_flash),
    .pair_taken          (pair_taken),
    .write_row           (write_row),
    .write_word          (write_word),
    .output_row          (output_row),
    .output_word         (output_word),
    .slot                (slot),
    .window_read_enable  (window_read_enable),
    .window_read_address (window_read_address),
    .match_read_enable   (match_read_enable),
    .match_read_address  (match_read_address),
    .read_data           (read_data)
  );

  // BLOCK MATCHER
  logic [0:0]        vector_read_band;
  logic [6:0]        vector_read_block;
  logic [2:0]        vector_dx;
  logic [2:0]        vector_dy;
  logic [1:0]        band_ready;
  logic [1:0]        band_release;

  block_matcher #(.LANES(LANES)) u_block_matcher (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .stripe_start       (stripe_start),
    .stripe_abort       (stripe_abort),
    .stripe_lines       (stripe_lines),
    .write_row          (write_row),
    .write_word         (write_word),
    .slot               (slot),
    .read_data          (read_data),
    .match_read_enable  (match_read_enable),
    .match_read_address (match_read_address),
    .vector_read_band   (vector_read_band),
    .vector_read_block  (vector_read_block),
    .vector_dx          (vector_dx),
    .vector_dy          (vector_dy),
    .band_ready         (band_ready),
    .band_release       (band_release)
  );

  // WINDOW UNIT
  logic               tap_valid;
  logic [1:0]         tap_pass;
  logic [LANES*10-1:0] tap_ambient;
  logic [LANES*10-1:0] tap_flash;
  logic [9:0]         centre_ambient;
  logic [9:0]         centre_flash;
  logic               window_pixel_first;
  logic               window_pixel_line_end;
  logic               window_pixel_stripe_end;
  logic               beat_pop;

  window_unit #(
    .LANES          (LANES),
    .OUTPUT_CREDITS (OUTPUT_CREDITS)
  ) u_window_unit (
    .clk                 (core_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .stripe_start        (stripe_start),
    .stripe_abort        (stripe_abort),
    .stripe_lines        (stripe_lines),
    .write_row           (write_row),
    .window_idle         (window_idle),
    .slot                (slot),
    .read_data           (read_data),
    .window_read_enable  (window_read_enable),
    .window_read_address (window_read_address),
    .output_row          (output_row),
    .output_word         (output_word),
    .band_ready          (band_ready),
    .band_release        (band_release),
    .vector_read_band    (vector_read_band),
    .vector_read_block   (vector_read_block),
    .vector_dx           (vector_dx),
    .vector_dy           (vector_dy),
    .tap_valid           (tap_valid),
    .tap_pass            (tap_pass),
    .tap_ambient         (tap_ambient),
    .tap_flash           (tap_flash),
    .centre_ambient      (centre_ambient),
    .centre_flash        (centre_flash),
    .pixel_first         (window_pixel_first),
    .pixel_line_end      (window_pixel_line_end),
    .pixel_stripe_end    (window_pixel_stripe_end),
    .beat_pop            (beat_pop)
  );

  // TAP LANES
  logic [25*8-1:0]   spatial_table;
  logic [64*8-1:0]   range_table;
  logic [3:0]        range_shift;
  logic              sum_valid;
  logic              sum_first;
  logic              sum_last;
  logic [11:0]       sum_weight;
  logic [21:0]       sum_ambient;
  logic [21:0]       sum_flash;
  logic [9:0]        sum_centre_ambient;
  logic [9:0]        sum_centre_flash;
  logic              sum_pixel_first;
  logic              sum_pixel_line_end;
  logic              sum_pixel_stripe_end;
  logic              lanes_busy;

  tap_lanes #(.LANES(LANES)) u_tap_lanes (
    .clk                  (core_clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .tap_valid            (tap_valid),
    .tap_pass             (tap_pass),
    .tap_ambient          (tap_ambient),
    .tap_flash            (tap_flash),
    .centre_ambient       (centre_ambient),
    .centre_flash         (centre_flash),
    .pixel_first          (window_pixel_first),
    .pixel_line_end       (window_pixel_line_end),
    .pixel_stripe_end     (window_pixel_stripe_end),
    .spatial_table        (spatial_table),
    .range_table          (range_table),
    .range_shift          (range_shift),
    .sum_valid            (sum_valid),
    .sum_first            (sum_first),
    .sum_last             (sum_last),
    .sum_weight           (sum_weight),
    .sum_ambient          (sum_ambient),
    .sum_flash            (sum_flash),
    .sum_centre_ambient   (sum_centre_ambient),
    .sum_centre_flash     (sum_centre_flash),
    .sum_pixel_first      (sum_pixel_first),
    .sum_pixel_line_end   (sum_pixel_line_end),
    .sum_pixel_stripe_end (sum_pixel_stripe_end),
    .lanes_busy           (lanes_busy)
  );

  // DIVIDE AND BLEND
  logic [9:0]        shadow_threshold;
  logic [9:0]        specular_threshold;
  logic              output_clock;
  logic              blend_busy;
  logic              pixel_valid;
  logic [9:0]        pixel_value;
  logic              blend_pixel_first;
  logic              blend_pixel_line_end;
  logic              blend_pixel_stripe_end;

  divide_blend u_divide_blend (
    .clk                  (core_clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .sum_valid            (sum_valid),
    .sum_first            (sum_first),
    .sum_last             (sum_last),
    .sum_weight           (sum_weight),
    .sum_ambient          (sum_ambient),
    .sum_flash            (sum_flash),
    .sum_centre_ambient   (sum_centre_ambient),
    .sum_centre_flash     (sum_centre_flash),
    .sum_pixel_first      (sum_pixel_first),
    .sum_pixel_line_end   (sum_pixel_line_end),
    .sum_pixel_stripe_end (sum_pixel_stripe_end),
    .shadow_threshold     (shadow_threshold),
    .specular_threshold   (specular_threshold),
    .lanes_busy           (lanes_busy),
    .datapath_busy        (datapath_busy),
    .unit_clk             (output_clock),
    .blend_busy           (blend_busy),
    .pixel_valid          (pixel_valid),
    .pixel_value          (pixel_value),
    .pixel_first          (blend_pixel_first),
    .pixel_line_end       (blend_pixel_line_end),
    .pixel_stripe_end     (blend_pixel_stripe_end)
  );

  // STREAM OUTPUT
  logic stripe_done;

  stream_out #(.DEPTH(OUTPUT_DEPTH)) u_stream_out (
    .clk              (output_clock),
    .reset            (reset),
    .pixel_valid      (pixel_valid),
    .pixel_value      (pixel_value),
    .pixel_first      (blend_pixel_first),
    .pixel_line_end   (blend_pixel_line_end),
    .pixel_stripe_end (blend_pixel_stripe_end),
    .blend_busy       (blend_busy),
    .out_tvalid       (out_tvalid),
    .out_tready       (out_tready),
    .out_tdata        (out_tdata),
    .out_tlast        (out_tlast),
    .out_tuser        (out_tuser),
    .beat_pop         (beat_pop),
    .datapath_busy    (datapath_busy),
    .stripe_done      (stripe_done)
  );

  // TABLE COPY
  logic              core_reset_state;
  logic              copy_req;
  logic              copy_ack;
  logic              stripe_done_toggle;
  logic              frame_error_toggle;
  logic              fabric_reset_state;
  logic              ctrl_enable;
  logic              commit_pending;
  logic [11:0]       fabric_stripe_lines;
  logic [3:0]        fabric_range_shift;
  logic [9:0]        fabric_shadow_threshold;
  logic [9:0]        fabric_specular_threshold;
  logic [25*8-1:0]   fabric_spatial_table;
  logic [64*8-1:0]   fabric_range_table;

  table_copy u_table_copy (
    .clk                       (core_clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .copy_request              (copy_request),
    .tables_ready              (tables_ready),
    .stripe_done               (stripe_done),
    .frame_error_event         (frame_error_event),
    .core_reset_state          (core_reset_state),
    .copy_req                  (copy_req),
    .stripe_done_toggle        (stripe_done_toggle),
    .frame_error_toggle        (frame_error_toggle),
    .fabric_reset_state        (fabric_reset_state),
    .copy_ack                  (copy_ack),
    .ctrl_enable               (ctrl_enable),
    .commit_pending            (commit_pending),
    .fabric_stripe_lines       (fabric_stripe_lines),
    .fabric_range_shift        (fabric_range_shift),
    .fabric_shadow_threshold   (fabric_shadow_threshold),
    .fabric_specular_threshold (fabric_specular_threshold),
    .fabric_spatial_table      (fabric_spatial_table),
    .fabric_range_table        (fabric_range_table),
    .enable                    (enable),
    .stripe_lines              (stripe_lines),
    .range_shift               (range_shift),
    .shadow_threshold          (shadow_threshold),
    .specular_threshold        (specular_threshold),
    .spatial_table             (spatial_table),
    .range_table               (range_table)
  );

  // AHB-LITE REGISTERS
  ahb_regs #(.LANES(LANES)) u_ahb_regs (
    .hclk                      (hclk),
    .hresetn                   (hresetn),
    .hsel                      (hsel),
    .haddr                     (haddr),
    .htrans                    (htrans),
    .hwrite                    (hwrite),
    .hsize                     (hsize),
    .hwdata                    (hwdata),
    .hready                    (hready),
    .hrdata                    (hrdata),
    .hreadyout                 (hreadyout),
    .hresp                     (hresp),
    .irq                       (irq),
    .core_reset_state          (core_reset_state),
    .stripe_active             (stripe_active),
    .frame_error_active        (frame_error_active),
    .disarmed                  (disarmed),
    .stripe_done_toggle        (stripe_done_toggle),
    .frame_error_toggle        (frame_error_toggle),
    .copy_req                  (copy_req),
    .fabric_reset_state        (fabric_reset_state),
    .ctrl_enable               (ctrl_enable),
    .commit_pending            (commit_pending),
    .copy_ack                  (copy_ack),
    .fabric_stripe_lines       (fabric_stripe_lines),
    .fabric_range_shift        (fabric_range_shift),
    .fabric_shadow_threshold   (fabric_shadow_threshold),
    .fabric_specular_threshold (fabric_specular_threshold),
    .fabric_spatial_table      (fabric_spatial_table),
    .fabric_range_table        (fabric_range_table)
  );

  // SCAN
  assign scan_out = 8'd0;

`ifndef SYNTHESIS
  // COMMITTED SET CHECK
  // Every load of the working copy must take the set that software committed, which is recorded
  // on hclk while COMMIT is 1. A load that a fabric reset overtakes is not checked, but then no
  // stripe may start on it: every stripe starts on the working copy of the last checked load.
  localparam int SET_BITS = 12 + 4 + 10 + 10 + 25 * 8 + 64 * 8;

  logic [SET_BITS-1:0] fabric_set;
  logic [SET_BITS-1:0] working_set;
  logic [SET_BITS-1:0] committed_set;
  logic [SET_BITS-1:0] trusted_set;
  logic                committed;
  logic                reset_since_commit;
  logic                loaded;
  logic                load_checked;
  logic                trusted;

  assign fabric_set = {fabric_stripe_lines, fabric_range_shift, fabric_shadow_threshold, fabric_specular_threshold,
                       fabric_spatial_table, fabric_range_table};
  assign working_set = {stripe_lines, range_shift, shadow_threshold, specular_threshold, spatial_table, range_table};

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_since_commit <= committed;
    end else if (commit_pending) begin
      committed_set <= fabric_set;
      committed <= 1'b1;
      reset_since_commit <= 1'b0;
    end
  end

  initial begin
    committed = 1'b0;
    reset_since_commit = 1'b0;
    trusted = 1'b0;
  end

  always @(posedge core_clk) begin
    loaded <= u_table_copy.load;
    load_checked <= !reset_since_commit;
    if (u_table_copy.load && !reset_since_commit) begin
      assert (committed && fabric_set == committed_set)
        else $error("working copy loaded from a set that was not committed");
    end
    if (reset) begin
      trusted <= 1'b0;
    end else if (loaded) begin
      trusted <= load_checked;
      trusted_set <= working_set;
    end
    if (stripe_start) begin
      assert (trusted && working_set == trusted_set)
        else $error("stripe started on a working copy that no checked load gave");
    end
  end
`endif

endmodule
