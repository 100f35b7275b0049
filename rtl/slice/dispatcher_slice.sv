// Slice of the dispatcher serving one packet-buffer port: intake, sketch meter, elephant table, dispatch queue and
// reorder buffer. Scan ports are placeholders for the chains stitched by the flow.
module dispatcher_slice
  import dispatcher_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cold_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic [2:0]  slice_id,

  input  logic        pb_in_valid,
  input  logic [63:0] pb_in_desc,
  output logic        pb_in_ready,

  output logic        pb_out_valid,
  output logic [63:0] pb_out_desc,
  output logic [3:0]  pb_out_verdict,
  input  logic        pb_out_ready,

  output logic        disp_valid,
  output logic [3:0]  disp_engine,
  output logic [63:0] disp_data,
  input  logic        disp_ready,
  output logic        disp_cancel,
  output logic [7:0]  disp_cancel_index,
  input  logic        disp_grant,
  input  logic        disp_drop,

  input  logic        ret_valid,
  input  logic [31:0] ret_data,

  input  logic        promo_token,
  input  logic [15:0] promo_set,
  output logic        promo_valid,
  output logic [15:0] promo_engines,
  output logic [2:0]  promo_count,

  input  logic [31:0] cfg_threshold,
  input  logic [15:0] cfg_age_limit,
  input  logic [2:0]  cfg_spread,
  input  logic        cfg_epoch,
  input  logic        cfg_flush,

  input  logic [1:0]  status_sel,
  output logic [31:0] status_data,
  input  logic [4:0]  status_clear,
  output logic        status_spare,
  input  logic        status_spare_clear
);

  logic        rst_n_q;
  logic        local_rst_n;
  logic        cold_rst_n_q;
  logic        local_cold_rst_n;

  logic [63:0] s0_desc;
  logic        s0_advance;

  logic        alloc_ready;
  logic [7:0]  alloc_index;
  logic        alloc_gen;

  logic        s1_valid;
  logic [63:0] s1_desc;
  logic [7:0]  s1_index;

  logic        s5_valid;
  logic [31:0] s5_estimate;
  logic [63:0] s5_desc;
  logic [7:0]  s5_index;
  logic        s5_gen;
  logic [3:0]  s5_engine;
  logic [60:0] s5_word;

  logic        queue_load;
  logic        remove;

  logic [15:0] return_drops;
  logic [15:0] timeouts;
  logic [15:0] late_returns;
  logic [15:0] promo_refused;
  logic        badtag_valid;
  logic [TAG_W-1:0] badtag;
  logic [8:0]  reorder_occupancy;
  logic [8:0]  quarantined_count;
  logic [5:0]  table_occupancy;

  assign scan_out = '0;
  assign status_spare = 1'b0;

  // Local copies of the resets, bypassed in test mode so that the pins control them
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    cold_rst_n_q <= cold_rst_n;
  end

  assign local_rst_n = test_mode ? rst_n : rst_n_q;
  assign local_cold_rst_n = test_mode ? cold_rst_n : cold_rst_n_q;

  slice_intake u_intake (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .pb_in_valid (pb_in_valid),
    .pb_in_desc  (pb_in_desc),
    .pb_in_ready (pb_in_ready),
    .alloc_ready (alloc_ready),
    .queue_load  (queue_load),
    .s0_desc     (s0_desc),
    .s0_advance  (s0_advance)
  );

  sketch_meter u_sketch (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .cfg_epoch   (cfg_epoch),
    .s0_advance  (s0_advance),
    .s0_desc     (s0_desc),
    .s0_index    (alloc_index),
    .s0_gen      (alloc_gen),
    .s1_valid    (s1_valid),
    .s1_desc     (s1_desc),
    .s1_index    (s1_index),
    .s5_valid    (s5_valid),
    .s5_estimate (s5_estimate),
    .s5_desc     (s5_desc),
    .s5_index    (s5_index),
    .s5_gen      (s5_gen)
  );

  elephant_table #(
    .ENTRIES (ENTRIES)
  ) u_table (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .s5_valid      (s5_valid),
    .s5_hash       (s5_desc[D_HASH_LSB +: 24]),
    .s5_subflow    (s5_desc[D_SUBFLOW_LSB +: 6]),
    .s5_estimate   (s5_estimate),
    .s5_engine     (s5_engine),
    .cfg_threshold (cfg_threshold),
    .cfg_spread    (cfg_spread),
    .cfg_epoch     (cfg_epoch),
    .promo_token   (promo_token),
    .promo_set     (promo_set),
    .promo_valid   (promo_valid),
    .promo_engines (promo_engines),
    .promo_count   (promo_count),
    .refused_clear (status_clear[2]),
    .promo_refused (promo_refused),
    .occupancy     (table_occupancy)
  );

  // dispatch word below the slice field
  assign s5_word = {s5_index, s5_gen, s5_desc[D_HANDLE_LSB +: 20], s5_desc[D_LEN_LSB +: 14], s5_desc[D_HASH_LSB +: 18]};

  dispatch_queue u_queue (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .slice_id    (slice_id),
    .in_valid    (s5_valid),
    .in_engine   (s5_engine),
    .in_word     (s5_word),
    .disp_valid  (disp_valid),
    .disp_engine (disp_engine),
    .disp_data   (disp_data),
    .disp_ready  (disp_ready),
    .remove      (remove),
    .load        (queue_load)
  );

  reorder_buffer u_reorder (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .cold_rst_n        (local_cold_rst_n),
    .slice_id          (slice_id),
    .alloc_ready       (alloc_ready),
    .alloc_index       (alloc_index),
    .alloc_gen         (alloc_gen),
    .alloc             (s0_advance),
    .s1_valid          (s1_valid),
    .s1_index          (s1_index),
    .s1_desc           (s1_desc),
    .disp_valid        (disp_valid),
    .disp_index        (disp_data[W_INDEX_LSB +: 8]),
    .disp_ready        (disp_ready),
    .remove            (remove),
    .disp_cancel       (disp_cancel),
    .disp_cancel_index (disp_cancel_index),
    .disp_grant        (disp_grant),
    .disp_drop         (disp_drop),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .pb_out_valid      (pb_out_valid),
    .pb_out_desc       (pb_out_desc),
    .pb_out_verdict    (pb_out_verdict),
    .pb_out_ready      (pb_out_ready),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_flush         (cfg_flush),
    .drops_clear       (status_clear[0]),
    .timeouts_clear    (status_clear[1]),
    .late_clear        (status_clear[3]),
    .badtag_clear      (status_clear[4]),
    .return_drops      (return_drops),
    .timeouts          (timeouts),
    .late_returns      (late_returns),
    .badtag_valid      (badtag_valid),
    .badtag            (badtag),
    .occupancy         (reorder_occupancy),
    .quarantined       (quarantined_count)
  );

  // status words
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      status_data <= '0;
    end else begin
      case (status_sel)
        2'd0: status_data <= {timeouts, return_drops};
        2'd1: status_data <= {late_returns, promo_refused};
        2'd2: status_data <= {badtag_valid, 3'd0, badtag};
        default: status_data <= {8'd0, table_occupancy, quarantined_count, reorder_occupancy};
      endcase
    end
  end

endmodule
