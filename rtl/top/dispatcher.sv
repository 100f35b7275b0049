// Elephant-flow dispatcher top level
//
// Eight slices, one per packet-buffer port, share the dispatch and return
// crossbars, the engine credit and ranking logic, the promotion token and the
// register file. The core runs on clk and the register interface on pclk, and
// the APB handshake is the only crossing between them. Each domain has its own
// reset synchronizer, and the slices take the core reset from a register.
// Configuration and status pass through one register stage per slice column,
// so that no path runs from the register file to a far slice in one cycle.
module dispatcher
  import dispatcher_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  input  logic                       scan_en,
  input  logic                       test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  input  logic [PORTS-1:0]           pb_in_valid,
  input  logic [PORTS*DESC_W-1:0]    pb_in_desc,
  output logic [PORTS-1:0]           pb_in_ready,

  output logic [PORTS-1:0]           pb_out_valid,
  output logic [PORTS*DESC_W-1:0]    pb_out_desc,
  output logic [PORTS*VERDICT_W-1:0] pb_out_verdict,
  input  logic [PORTS-1:0]           pb_out_ready,

  output logic [ENGINES-1:0]         eng_disp_valid,
  output logic [ENGINES*WORD_W-1:0]  eng_disp_data,
  input  logic [ENGINES-1:0]         eng_disp_credit,

  input  logic [ENGINES-1:0]         eng_ret_valid,
  input  logic [ENGINES*RET_W-1:0]   eng_ret_data,
  output logic [ENGINES-1:0]         eng_ret_ready,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr
);

  localparam int COLUMNS = PORTS / 2;

  logic core_rst_n;
  logic slice_rst_n_q;
  logic apb_rst_n;
  logic apb_rst_core_n;
  logic slice_cold_rst_n_q;

  // slice dispatch side
  logic [PORTS-1:0]                   disp_valid;
  logic [PORTS-1:0][3:0]              disp_engine;
  logic [PORTS-1:0][WORD_W-1:0]       disp_data;
  logic [PORTS-1:0]                   disp_ready;
  logic [PORTS-1:0]                   disp_cancel;
  logic [PORTS-1:0][ROB_INDEX_W-1:0]  disp_cancel_index;
  logic [PORTS-1:0]                   disp_grant;
  logic [PORTS-1:0]                   disp_drop;
  logic [PORTS-1:0]                   ret_valid;
  logic [PORTS-1:0][RET_W-1:0]        ret_data;

  // promotion
  logic [PORTS-1:0]                   promo_token;
  logic [15:0]                        promo_set;
  logic [PORTS-1:0]                   promo_valid;
  logic [PORTS-1:0][15:0]             promo_engines;
  logic [PORTS-1:0][2:0]              promo_count;

  // slice configuration and status
  logic [31:0]                        cfg_threshold;
  logic [15:0]                        cfg_age_limit;
  logic [2:0]                         cfg_spread;
  logic                               cfg_epoch;
  logic [PORTS-1:0]                   cfg_flush;
  logic [1:0]                         status_sel;
  logic                               status_north;
  logic [PORTS-1:0][31:0]             status_data;
  logic [PORTS-1:0][4:0]              status_clear;
  logic [PORTS-1:0]                   status_spare;
  logic [PORTS-1:0]                   status_spare_clear;
  // verilator lint_off UNUSEDSIGNAL
  logic [PORTS-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // column stage, column c holds slices 2c (south row) and 2c+1 (north row)
  logic [COLUMNS-1:0][31:0]           column_threshold;
  logic [COLUMNS-1:0][15:0]           column_age_limit;
  logic [COLUMNS-1:0][2:0]            column_spread;
  logic [COLUMNS-1:0]                 column_epoch;
  logic [COLUMNS-1:0][1:0]            column_status_sel;
  logic [COLUMNS-1:0][31:0]           column_status;
  logic [PORTS-1:0]                   slice_flush;
  logic [PORTS-1:0][4:0]              slice_status_clear;
  logic [PORTS-1:0]                   slice_status_spare_clear;

  // engine accounting
  logic [ENGINES-1:0]                 engine_open;
  logic [ENGINES-1:0]                 engine_grant;
  logic [ENGINES-1:0][7:0]            engine_limit;
  logic [ENGINES-1:0][3:0]            engine_weight;
  logic [ENGINES-1:0]                 engine_cfg_write;
  logic [7:0]                         promo_charge;
  logic                               credit_drops_clear;
  logic [15:0]                        credit_drops;
  logic [ENGINES-1:0][7:0]            outstanding;
  logic [ENGINES-1:0][12:0]           deficit;

  // register crossing
  logic                               access_req;
  logic [9:0]                         access_addr;
  logic                               access_write;
  logic [31:0]                        access_wdata;
  logic                               access_ack;
  logic [31:0]                        access_rdata;
  logic                               access_error;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // resets
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // The APB reset on clk, for the cold reset alone
  reset_sync u_cold_reset (
    .clk      (clk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_core_n)
  );

  // The slices and the APB side take the core reset from this flop, so both
  // see a clean register output. It lags the top's own reset by one cycle.
  // The cold reset is low while both resets are, as at power-up, and clears
  // the state that a core reset alone keeps (the reorder gens).
  always_ff @(posedge clk) begin
    slice_rst_n_q <= core_rst_n;
    slice_cold_rst_n_q <= core_rst_n | apb_rst_core_n;
  end

  // Configuration and status stage of each column. Every column has the same
  // delay, so the epoch pulse still reaches all slices in one cycle. The
  // columns' copies of one value have the same input, and synthesis would
  // merge them into one flop without the keep attribute.
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    logic [31:0] threshold_q;
    logic [15:0] age_limit_q;
    logic [2:0]  spread_q;
    logic        epoch_q;
    logic [1:0]  status_sel_q;
    logic        status_north_q;
    logic [31:0] status_q;
    logic [1:0]  flush_q;
    logic [1:0][4:0] status_clear_q;
    logic [1:0]  status_spare_clear_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        epoch_q <= 1'b0;
        flush_q <= '0;
        status_clear_q <= '0;
        status_spare_clear_q <= '0;
      end else begin
        epoch_q <= cfg_epoch;
        flush_q <= cfg_flush[2*c +: 2];
        status_clear_q <= status_clear[2*c +: 2];
        status_spare_clear_q <= status_spare_clear[2*c +: 2];
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      threshold_q <= cfg_threshold;
      age_limit_q <= cfg_age_limit;
      spread_q <= cfg_spread;
      status_sel_q <= status_sel;
      status_north_q <= status_north;
      status_q <= status_north_q ? status_data[2*c+1] : status_data[2*c];
    end

    assign column_threshold[c] = threshold_q;
    assign column_age_limit[c] = age_limit_q;
    assign column_spread[c] = spread_q;
    assign column_epoch[c] = epoch_q;
    assign column_status_sel[c] = status_sel_q;
    assign column_status[c] = status_q;
    assign slice_flush[2*c +: 2] = flush_q;
    assign slice_status_clear[2*c +: 2] = status_clear_q;
    assign slice_status_spare_clear[2*c +: 2] = status_spare_clear_q;
  end

  // slices
  dispatcher_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n_q),
    .cold_rst_n        (slice_cold_rst_n_q),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*0 +: 4]),
    .scan_out          (slice_scan_out[0]),
    .slice_id          (3'd0),
    .pb_in_valid       (pb_in_valid[0]),
    .pb_in_desc        (pb_in_desc[64*0 +: 64]),
    .pb_in_ready       (pb_in_ready[0]),
    .pb_out_valid      (pb_out_valid[0]),
    .pb_out_desc       (pb_out_desc[64*0 +: 64]),
    .pb_out_verdict    (pb_out_verdict[4*0 +: 4]),
    .pb_out_ready      (pb_out_ready[0]),
    .disp_valid        (disp_valid[0]),
    .disp_engine       (disp_engine[0]),
    .disp_data         (disp_data[0]),
    .disp_ready        (disp_ready[0]),
    .disp_cancel       (disp_cancel[0]),
    .disp_cancel_index (disp_cancel_index[0]),
    .disp_grant        (disp_grant[0]),
    .disp_drop         (disp_drop[0]),
    .ret_valid         (ret_valid[0]),
    .ret_data          (ret_data[0]),
    .promo_token       (promo_token[0]),
    .promo_set         (promo_set),
    .promo_valid       (promo_valid[0]),
    .promo_engines     (promo_engines[0]),
    .promo_count       (promo_count[0]),
    .cfg_threshold     (column_threshold[0]),
    .cfg_age_limit     (column_age_limit[0]),
    .cfg_spread        (column_spread[0]),
    .cfg_epoch         (column_epoch[0]),
    .cfg_flush         (slice_flush[0]),
    .status_sel        (column_status_sel[0]),
    .status_data       (status_data[0]),
    .status_clear      (slice_status_clear[0]),
    .status_spare      (status_spare[0]),
    .status_spare_clear(slice_status_spare_clear[0])
  );

  dispatcher_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n_q),
    .cold_rst_n        (slice_cold_rst_n_q),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*1 +: 4]),
    .scan_out          (slice_scan_out[1]),
    .slice_id          (3'd1),
    .pb_in_valid       (pb_in_valid[1]),
    .pb_in_desc        (pb_in_desc[64*1 +: 64]),
    .pb_in_ready       (pb_in_ready[1]),
    .pb_out_valid      (pb_out_valid[1]),
    .pb_out_desc       (pb_out_desc[64*1 +: 64]),
    .pb_out_verdict    (pb_out_verdict[4*1 +: 4]),
    .pb_out_ready      (pb_out_ready[1]),
    .disp_valid        (disp_valid[1]),
    .disp_engine       (disp_engine[1]),
    .disp_data         (disp_data[1]),
    .disp_ready        (disp_ready[1]),
    .disp_cancel       (disp_cancel[1]),
    .disp_cancel_index (disp_cancel_index[1]),
    .disp_grant        (disp_grant[1]),
    .disp_drop         (disp_drop[1]),
    .ret_valid         (ret_valid[1]),
    .ret_data          (ret_data[1]),
    .promo_token       (promo_token[1]),
    .promo_set         (promo_set),
    .promo_valid       (promo_valid[1]),
    .promo_engines     (promo_engines[1]),
    .promo_count       (promo_count[1]),
    .cfg_threshold     (column_threshold[0]),
    .cfg_age_limit     (column_age_limit[0]),
    .cfg_spread        (column_spread[0]),
    .cfg_epoch         (column_epoch[0]),
    .cfg_flush         (slice_flush[1]),
    .status_sel        (column_status_sel[0]),
    .status_data       (status_data[1]),
    .status_clear      (slice_status_clear[1]),
    .status_spare      (status_spare[1]),
    .status_spare_clear(slice_status_spare_clear[1])
  );

  dispatcher_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n_q),
    .cold_rst_n        (slice_cold_rst_n_q),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*2 +: 4]),
    .scan_out          (slice_scan_out[2]),
    .slice_id          (3'd2),
    .pb_in_valid       (pb_in_valid[2]),
    .pb_in_desc        (pb_in_desc[64*2 +: 64]),
    .pb_in_ready       (pb_in_ready[2]),
    .pb_out_valid      (pb_out_valid[2]),
    .pb_out_desc       (pb_out_desc[64*2 +: 64]),
    .pb_out_verdict    (pb_out_verdict[4*2 +: 4]),
    .pb_out_ready      (pb_out_ready[2]),
    .disp_valid        (disp_valid[2]),
    .disp_engine       (disp_engine[2]),
    .disp_data         (disp_data[2]),
    .disp_ready        (disp_ready[2]),
    .disp_cancel       (disp_cancel[2]),
    .disp_cancel_index (disp_cancel_index[2]),
    .disp_grant        (disp_grant[2]),
    .disp_drop         (disp_drop[2]),
    .ret_valid         (ret_valid[2]),
    .ret_data          (ret_data[2]),
    .promo_token       (promo_token[2]),
    .promo_set         (promo_set),
    .promo_valid       (promo_valid[2]),
    .promo_engines     (promo_engines[2]),
    .promo_count       (promo_count[2]),
    .cfg_threshold     (column_threshold[1]),
    .cfg_age_limit     (column_age_limit[1]),
    .cfg_spread        (column_spread[1]),
    .cfg_epoch         (column_epoch[1]),
    .cfg_flush         (slice_flush[2]),
    .status_sel        (column_status_sel[1]),
    .status_data       (status_data[2]),
    .status_clear      (slice_status_clear[2]),
    .status_spare      (status_spare[2]),
    .status_spare_clear(slice_status_spare_clear[2])
  );

  dispatcher_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n_q),
    .cold_rst_n        (slice_cold_rst_n_q),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*3 +: 4]),
    .scan_out          (slice_scan_out[3]),
    .slice_id          (3'd3),
    .pb_in_valid       (pb_in_valid[3]),
    .pb_in_desc        (pb_in_desc[64*3 +: 64]),
    .pb_in_ready       (pb_in_ready[3]),
    .pb_out_valid      (pb_out_valid[3]),
    .pb_out_desc       (pb_out_desc[64*3 +: 64]),
    .pb_out_verdict    (pb_out_verdict[4*3 +: 4]),
    .pb_out_ready      (pb_out_ready[3]),
    .disp_valid        (disp_valid[3]),
    .disp_engine       (disp_engine[3]),
    .disp_data         (disp_data[3]),
    .disp_ready        (disp_ready[3]),
    .disp_cancel       (disp_cancel[3]),
    .disp_cancel_index (disp_cancel_index[3]),
    .disp_grant        (disp_grant[3]),
    .disp_drop         (disp_drop[3]),
    .ret_valid         (ret_valid[3]),
    .ret_data          (ret_data[3]),
    .promo_token       (promo_token[3]),
    .promo_set         (promo_set),
    .promo_valid       (promo_valid[3]),
    .promo_engines     (promo_engines[3]),
    .promo_count       (promo_count[3]),
    .cfg_threshold     (column_threshold[1]),
    .cfg_age_limit     (column_age_limit[1]),
    .cfg_spread        (column_spread[1]),
    .cfg_epoch         (column_epoch[1]),
    .cfg_flush         (slice_flush[3]),
    .status_sel        (column_status_sel[1]),
    .status_data       (status_data[3]),
    .status_clear      (slice_status_clear[3]),
    .status_spare      (status_spare[3]),
    .status_spare_clear(slice_status_spare_clear[3])
  );

  dispatcher_slice u_slice4 (
    .clk               (clk),
    .rst_n             (slice_rst_n_q),
    .cold_rst_n        (slice_cold_rst_n_q),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*4 +: 4]),
    .scan_out          (slice_scan_out[4]),
    .slice_id          (3'd4),
    .pb_in_valid       (pb_in_valid[4]),
    .pb_in_desc        (pb_in_desc[64*4 +: 64]),
    .pb_in_ready       (pb_in_ready[4]),
    .pb_out_valid      (pb_out_valid[4]),
    .pb_out_desc       (pb_out_desc[64*4 +: 64]),
    .pb_out_verdict    (pb_out_verdict[4*4 +: 4]),
    .pb_out_ready      (pb_out_ready[4]),
    .disp_valid        (disp_valid[4]),
    .disp_engine       (disp_engine[4]),
    .disp_data         (disp_data[4]),
    .disp_ready        (disp_ready[4]),
    .disp_cancel       (disp_cancel[4]),
    .disp_cancel_index (disp_cancel_index[4]),
    .disp_grant        (disp_grant[4]),
    .disp_drop         (disp_drop[4]),
    .ret_valid         (ret_valid[4]),
    .ret_data          (ret_data[4]),
    .promo_token       (promo_token[4]),
    .promo_set         (promo_set),
    .promo_valid       (promo_valid[4]),
    .promo_engines     (promo_engines[4]),
    .promo_count       (promo_count[4]),
    .cfg_threshold     (column_threshold[2]),
    .cfg_age_limit     (column_age_limit[2]),
    .cfg_spread        (column_spread[2]),
    .cfg_epoch         (column_epoch[2]),
    .cfg_flush         (slice_flush[4]),
    .status_sel        (column_status_sel[2]),
    .status_data       (status_data[4]),
    .status_clear      (slice_status_clear[4]),
    .status_spare      (status_spare[4]),
    .status_spare_clear(slice_status_spare_clear[4])
  );

  dispatcher_slice u_slice5 (
    .clk               (clk),
    .rst_n             (slice_rst_n_q),
    .cold_rst_n        (slice_cold_rst_n_q),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*5 +: 4]),
    .scan_out          (slice_scan_out[5]),
    .slice_id          (3'd5),
    .pb_in_valid       (pb_in_valid[5]),
    .pb_in_desc        (pb_in_desc[64*5 +: 64]),
    .pb_in_ready       (pb_in_ready[5]),
    .pb_out_valid      (pb_out_valid[5]),
    .pb_out_desc       (pb_out_desc[64*5 +: 64]),
    .pb_out_verdict    (pb_out_verdict[4*5 +: 4]),
    .pb_out_ready      (pb_out_ready[5]),
    .disp_valid        (disp_valid[5]),
    .disp_engine       (disp_engine[5]),
    .disp_data         (disp_data[5]),
    .disp_ready        (disp_ready[5]),
    .disp_cancel       (disp_cancel[5]),
    .disp_cancel_index (disp_cancel_index[5]),
    .disp_grant        (disp_grant[5]),
    .disp_drop         (disp_drop[5]),
    .ret_valid         (ret_valid[5]),
    .ret_data          (ret_data[5]),
    .promo_token       (promo_token[5]),
    .promo_set         (promo_set),
    .promo_valid       (promo_valid[5]),
    .promo_engines     (promo_engines[5]),
    .promo_count       (promo_count[5]),
    .cfg_threshold     (column_threshold[2]),
    .cfg_age_limit     (column_age_limit[2]),
    .cfg_spread        (column_spread[2]),
    .cfg_epoch         (column_epoch[2]),
    .cfg_flush         (slice_flush[5]),
    .status_sel        (column_status_sel[2]),
    .status_data       (status_data[5]),
    .status_clear      (slice_status_clear[5]),
    .status_spare      (status_spare[5]),
    .status_spare_clear(slice_status_spare_clear[5])
  );

  dispatcher_slice u_slice6 (
    .clk               (clk),
    .rst_n             (slice_rst_n_q),
    .cold_rst_n        (slice_cold_rst_n_q),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*6 +: 4]),
    .scan_out          (slice_scan_out[6]),
    .slice_id          (3'd6),
    .pb_in_valid       (pb_in_valid[6]),
    .pb_in_desc        (pb_in_desc[64*6 +: 64]),
    .pb_in_ready       (pb_in_ready[6]),
    .pb_out_valid      (pb_out_valid[6]),
    .pb_out_desc       (pb_out_desc[64*6 +: 64]),
    .pb_out_verdict    (pb_out_verdict[4*6 +: 4]),
    .pb_out_ready      (pb_out_ready[6]),
    .disp_valid        (disp_valid[6]),
    .disp_engine       (disp_engine[6]),
    .disp_data         (disp_data[6]),
    .disp_ready        (disp_ready[6]),
    .disp_cancel       (disp_cancel[6]),
    .disp_cancel_index (disp_cancel_index[6]),
    .disp_grant        (disp_grant[6]),
    .disp_drop         (disp_drop[6]),
    .ret_valid         (ret_valid[6]),
    .ret_data          (ret_data[6]),
    .promo_token       (promo_token[6]),
    .promo_set         (promo_set),
    .promo_valid       (promo_valid[6]),
    .promo_engines     (promo_engines[6]),
    .promo_count       (promo_count[6]),
    .cfg_threshold     (column_threshold[3]),
    .cfg_age_limit     (column_age_limit[3]),
    .cfg_spread        (column_spread[3]),
    .cfg_epoch         (column_epoch[3]),
    .cfg_flush         (slice_flush[6]),
    .status_sel        (column_status_sel[3]),
    .status_data       (status_data[6]),
    .status_clear      (slice_status_clear[6]),
    .status_spare      (status_spare[6]),
    .status_spare_clear(slice_status_spare_clear[6])
  );

  dispatcher_slice u_slice7 (
    .clk               (clk),
    .rst_n             (slice_rst_n_q),
    .cold_rst_n        (slice_cold_rst_n_q),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*7 +: 4]),
    .scan_out          (slice_scan_out[7]),
    .slice_id          (3'd7),
    .pb_in_valid       (pb_in_valid[7]),
    .pb_in_desc        (pb_in_desc[64*7 +: 64]),
    .pb_in_ready       (pb_in_ready[7]),
    .pb_out_valid      (pb_out_valid[7]),
    .pb_out_desc       (pb_out_desc[64*7 +: 64]),
    .pb_out_verdict    (pb_out_verdict[4*7 +: 4]),
    .pb_out_ready      (pb_out_ready[7]),
    .disp_valid        (disp_valid[7]),
    .disp_engine       (disp_engine[7]),
    .disp_data         (disp_data[7]),
    .disp_ready        (disp_ready[7]),
    .disp_cancel       (disp_cancel[7]),
    .disp_cancel_index (disp_cancel_index[7]),
    .disp_grant        (disp_grant[7]),
    .disp_drop         (disp_drop[7]),
    .ret_valid         (ret_valid[7]),
    .ret_data          (ret_data[7]),
    .promo_token       (promo_token[7]),
    .promo_set         (promo_set),
    .promo_valid       (promo_valid[7]),
    .promo_engines     (promo_engines[7]),
    .promo_count       (promo_count[7]),
    .cfg_threshold     (column_threshold[3]),
    .cfg_age_limit     (column_age_limit[3]),
    .cfg_spread        (column_spread[3]),
    .cfg_epoch         (column_epoch[3]),
    .cfg_flush         (slice_flush[7]),
    .status_sel        (column_status_sel[3]),
    .status_data       (status_data[7]),
    .status_clear      (slice_status_clear[7]),
    .status_spare      (status_spare[7]),
    .status_spare_clear(slice_status_spare_clear[7])
  );

  // crossbars
  dispatch_xbar u_dispatch_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .disp_valid       (disp_valid),
    .disp_engine      (disp_engine),
    .disp_data        (disp_data),
    .disp_ready       (disp_ready),
    .disp_cancel      (disp_cancel),
    .disp_cancel_index(disp_cancel_index),
    .disp_grant       (disp_grant),
    .disp_drop        (disp_drop),
    .engine_open      (engine_open),
    .engine_grant     (engine_grant),
    .eng_disp_valid   (eng_disp_valid),
    .eng_disp_data    (eng_disp_data)
  );

  return_xbar u_return_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .eng_ret_valid(eng_ret_valid),
    .eng_ret_data (eng_ret_data),
    .eng_ret_ready(eng_ret_ready),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data)
  );

  // engine load and promotion
  engine_credit u_engine_credit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .eng_disp_credit   (eng_disp_credit),
    .engine_grant      (engine_grant),
    .engine_open       (engine_open),
    .engine_limit      (engine_limit),
    .engine_weight     (engine_weight),
    .engine_cfg_write  (engine_cfg_write),
    .promo_charge      (promo_charge),
    .promo_valid       (promo_valid),
    .promo_engines     (promo_engines),
    .promo_count       (promo_count),
    .credit_drops_clear(credit_drops_clear),
    .credit_drops      (credit_drops),
    .outstanding       (outstanding),
    .deficit           (deficit)
  );

  rank_select u_rank_select (
    .clk      (clk),
    .deficit  (deficit),
    .promo_set(promo_set)
  );

  promo_token u_promo_token (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .promo_token(promo_token)
  );

  // registers
  apb_slave u_apb_slave (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .access_req  (access_req),
    .access_addr (access_addr),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_ack  (access_ack),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .core_reset_n(slice_rst_n_q)
  );

  core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_req        (access_req),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_ack        (access_ack),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .cfg_threshold     (cfg_threshold),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_spread        (cfg_spread),
    .cfg_epoch         (cfg_epoch),
    .cfg_flush         (cfg_flush),
    .status_sel        (status_sel),
    .status_north      (status_north),
    .column_status     (column_status),
    .status_spare      (status_spare),
    .status_clear      (status_clear),
    .status_spare_clear(status_spare_clear),
    .engine_limit      (engine_limit),
    .engine_weight     (engine_weight),
    .engine_cfg_write  (engine_cfg_write),
    .promo_charge      (promo_charge),
    .credit_drops_clear(credit_drops_clear),
    .credit_drops      (credit_drops),
    .outstanding       (outstanding),
    .deficit           (deficit)
  );

endmodule
