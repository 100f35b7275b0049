// Reorder buffer of the slice: 256 entries allocated in arrival order, descriptors in two macro banks (even and
// odd index) and the per-entry state in flops. Returns are checked against the flops alone and mark entries done,
// and the head releases done entries in order through a bank read and a 2-entry output buffer, or with the timeout
// verdict when it waits too long. A small mirror of the top's skid lets grants, drops and cancels act by index.
module reorder_buffer
  import dispatcher_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cold_rst_n,
  input  logic [2:0]  slice_id,

  output logic        alloc_ready,
  output logic [7:0]  alloc_index,
  output logic        alloc_gen,
  input  logic        alloc,

  input  logic        s1_valid,
  input  logic [7:0]  s1_index,
  input  logic [63:0] s1_desc,

  input  logic        disp_valid,
  input  logic [7:0]  disp_index,
  input  logic        disp_ready,
  output logic        remove,
  output logic        disp_cancel,
  output logic [7:0]  disp_cancel_index,
  input  logic        disp_grant,
  input  logic        disp_drop,

  input  logic        ret_valid,
  input  logic [31:0] ret_data,

  output logic        pb_out_valid,
  output logic [63:0] pb_out_desc,
  output logic [3:0]  pb_out_verdict,
  input  logic        pb_out_ready,

  input  logic [15:0] cfg_age_limit,
  input  logic        cfg_flush,

  input  logic        drops_clear,
  input  logic        timeouts_clear,
  input  logic        late_clear,
  input  logic        badtag_clear,
  output logic [15:0] return_drops,
  output logic [15:0] timeouts,
  output logic [15:0] late_returns,
  output logic        badtag_valid,
  output logic [TAG_W-1:0] badtag,
  output logic [8:0]  occupancy,
  output logic [8:0]  quarantined
);

  localparam int N = ROB_ENTRIES;
  localparam int MIRROR = 3;

  // entry state
  logic [N-1:0] entry_alloc;
  logic [N-1:0] entry_queued;
  logic [N-1:0] entry_out;
  logic [N-1:0] entry_done;
  logic [N-1:0] entry_gen;
  logic [3:0]   entry_verdict [N];

  logic [N-1:0] entry_free;
  logic [N-1:0] entry_quarantined;

  logic [N-1:0] tail_select;
  logic [N-1:0] head_select;
  logic [N-1:0] grant_select;
  logic [N-1:0] drop_select;
  logic [N-1:0] return_select;

  // tail
  logic [8:0]   tail_ptr;
  logic [7:0]   tail_plus1;
  logic         tail_advance;
  logic [7:0]   tail_next;
  logic         tail_free;
  logic         tail_quarantined;
  logic         tail_gen;
  logic         full;
  logic         tail_skip;

  // head
  logic [8:0]   head_ptr;
  logic [7:0]   head_plus1;
  logic         head_advance;
  logic         head_alloc;
  logic         head_done;
  logic [3:0]   head_verdict;
  logic         next_alloc;
  logic         next_done;
  logic [3:0]   next_verdict;
  logic         tail_hits_head;
  logic         return_hits_head;
  logic         window;
  logic         release_ok;
  logic         release_normal;
  logic         release_timeout;
  logic         release_head;
  logic         skip_head;
  logic [15:0]  timer;
  logic [15:0]  age_limit;
  logic         age_on;
  logic         timer_hit;

  // timeout of a head whose word has not come back
  logic         head_in_output;
  logic         head_in_top;
  logic         cancel;
  logic         cancel_wait;
  logic [7:0]   cancel_wait_index;
  logic         quarantine_now;
  logic         quarantine_late;
  logic         quarantine_enter_now;
  logic         quarantine_enter_late;
  logic         quarantine_leave;
  logic         quarantine_flush;

  // mirror of the top skid
  logic [MIRROR-1:0] mirror_valid;
  logic [MIRROR-1:0][7:0] mirror_index;
  logic [MIRROR-1:0] mirror_valid_next;
  logic [MIRROR-1:0][7:0] mirror_index_next;
  logic              handover;
  logic              grant_event;
  logic              drop_event;
  logic              mirror_pop;
  logic              placed;

  // return check
  logic              ret_valid_q;
  logic [TAG_W-1:0]  ret_tag;
  logic [3:0]        ret_verdict;
  logic [7:0]        ret_index;
  logic              ret_out;
  logic              ret_gen;
  logic              ret_alloc;
  logic              ret_match;
  logic              ret_late;
  logic              ret_drop;

  // release path
  logic [63:0]       bank_rdata [2];
  logic              m_valid;
  logic              m_bank;
  logic [3:0]        m_verdict;
  logic              m_advance;
  logic [63:0]       m_desc;
  logic              spare_valid;
  logic [63:0]       spare_desc;
  logic [3:0]        spare_verdict;
  logic              main_free;

  assign entry_free = ~entry_alloc & ~entry_queued & ~entry_out;
  assign entry_quarantined = entry_out & ~entry_alloc;

  // tail: the state of the entry at the tail is registered one cycle ahead
  assign full = (tail_ptr[7:0] == head_ptr[7:0]) & (tail_ptr[8] != head_ptr[8]);
  assign alloc_ready = tail_free & ~full;
  assign tail_skip = tail_quarantined & ~full;
  assign tail_advance = alloc | tail_skip;
  assign tail_next = tail_advance ? tail_plus1 : tail_ptr[7:0];
  assign alloc_index = tail_ptr[7:0];
  assign alloc_gen = ~tail_gen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ptr <= '0;
      tail_plus1 <= 8'd1;
      tail_free <= 1'b1;
      tail_quarantined <= 1'b0;
    end else begin
      if (tail_advance) begin
        tail_ptr <= tail_ptr + 9'd1;
        tail_plus1 <= tail_plus1 + 8'd1;
      end
      tail_free <= entry_free[tail_next];
      tail_quarantined <= entry_quarantined[tail_next];
    end
  end

  always_ff @(posedge clk) begin
    tail_gen <= entry_gen[tail_next];
  end

  // head release or skip
  assign window = head_ptr != tail_ptr;

  assign release_ok = ~m_valid | ~spare_valid;
  assign release_normal = head_alloc & head_done & release_ok;
  assign release_timeout = head_alloc & ~head_done & timer_hit & release_ok;
  assign release_head = release_normal | release_timeout;
  assign skip_head = ~head_alloc & window;

  assign head_advance = release_head | skip_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      head_plus1 <= 8'd1;
    end else if (head_advance) begin
      head_ptr <= head_ptr + 9'd1;
      head_plus1 <= head_plus1 + 8'd1;
    end
  end

  // The head entry's state is registered one cycle ahead so that the release decision starts from flops. The
  // entry after the head is read from the entry flops, the current head from these registers, and either is
  // corrected for an allocation or a return that lands on it at this edge.
  assign next_alloc = head_advance ? entry_alloc[head_plus1] : head_alloc;
  assign next_done = head_advance ? entry_done[head_plus1] : head_done;
  assign next_verdict = head_advance ? entry_verdict[head_plus1] : head_verdict;
  assign tail_hits_head = alloc & (head_advance ? (tail_ptr[7:0] == head_plus1) : (tail_ptr[7:0] == head_ptr[7:0]));
  assign return_hits_head = ret_match & ret_alloc
                          & (head_advance ? (ret_index == head_plus1) : (ret_index == head_ptr[7:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_alloc <= 1'b0;
      head_done <= 1'b0;
    end else begin
      head_alloc <= next_alloc | tail_hits_head;
      head_done <= ~tail_hits_head & (next_done | return_hits_head);
    end
  end

  always_ff @(posedge clk) begin
    head_verdict <= return_hits_head ? ret_verdict : next_verdict;
  end

  // head-age timer (a nonzero limit below 16 counts as 16)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_limit <= '0;
      age_on <= 1'b0;
    end else begin
      age_limit <= ((cfg_age_limit != 16'd0) && (cfg_age_limit < 16'd16)) ? 16'd16 : cfg_age_limit;
      age_on <= cfg_age_limit != 16'd0;
    end
  end

  assign timer_hit = age_on & (timer >= age_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (head_advance | ~head_alloc) begin
      timer <= '0;
    end else if (age_on & ~head_done & ~timer_hit) begin
      timer <= timer + 16'd1;
    end
  end

  // A timed-out head's word is removed from the output register, cancelled in the top skid, or already granted
  assign head_in_output = disp_valid & (disp_index == head_ptr[7:0]);
  assign head_in_top = mirror_valid[0] & (mirror_index[0] == head_ptr[7:0]) & ~disp_grant;
  assign remove = release_timeout & head_in_output & ~disp_ready;
  assign cancel = release_timeout & ((head_in_output & disp_ready) | head_in_top);
  assign quarantine_now = release_timeout & ~head_in_output & ~head_in_top
                        & ~(ret_match & (ret_index == head_ptr[7:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_cancel <= 1'b0;
    end else begin
      disp_cancel <= cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (cancel) begin
      disp_cancel_index <= head_ptr[7:0];
    end
  end

  // A cancelled word is answered by a grant (entry quarantined) or a drop (entry freed)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_wait <= 1'b0;
    end else if (cancel) begin
      cancel_wait <= 1'b1;
    end else if (mirror_pop && (mirror_index[0] == cancel_wait_index)) begin
      cancel_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cancel) begin
      cancel_wait_index <= head_ptr[7:0];
    end
  end

  assign quarantine_late = grant_event & cancel_wait & (mirror_index[0] == cancel_wait_index);

  // mirror of the top skid
  assign handover = disp_valid & disp_ready;
  assign grant_event = disp_grant & mirror_valid[0];
  assign drop_event = disp_drop & mirror_valid[0];
  assign mirror_pop = grant_event | drop_event;

  always_comb begin
    mirror_valid_next = mirror_valid;
    mirror_index_next = mirror_index;
    if (mirror_pop) begin
      for (int k = 0; k < MIRROR - 1; k++) begin
        mirror_valid_next[k] = mirror_valid[k + 1];
        mirror_index_next[k] = mirror_index[k + 1];
      end
      mirror_valid_next[MIRROR-1] = 1'b0;
    end
    placed = 1'b0;
    for (int k = 0; k < MIRROR; k++) begin
      if (handover && !placed && !mirror_valid_next[k]) begin
        mirror_valid_next[k] = 1'b1;
        mirror_index_next[k] = disp_index;
        placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_valid <= '0;
    end else begin
      mirror_valid <= mirror_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    mirror_index <= mirror_index_next;
  end

  // return check, one cycle after the return is registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      ret_tag <= ret_data[R_TAG_LSB +: TAG_W];
      ret_verdict <= ret_data[3:0];
    end
  end

  assign ret_index = ret_tag[R_INDEX_LSB - R_TAG_LSB +: 8];
  assign ret_out = entry_out[ret_index];
  assign ret_gen = entry_gen[ret_index];
  assign ret_alloc = entry_alloc[ret_index];
  assign ret_match = ret_valid_q & (ret_tag[R_SLICE_LSB - R_TAG_LSB +: 3] == slice_id) & ret_out
                   & (ret_gen == ret_tag[R_GEN_BIT - R_TAG_LSB]);
  assign ret_late = ret_match & ~ret_alloc;
  assign ret_drop = ret_valid_q & ~ret_match;

  // entry updates
  always_comb begin
    for (int i = 0; i < N; i++) begin
      tail_select[i] = alloc & (tail_ptr[7:0] == 8'(i));
      head_select[i] = head_ptr[7:0] == 8'(i);
      grant_select[i] = grant_event & (mirror_index[0] == 8'(i));
      drop_select[i] = drop_event & (mirror_index[0] == 8'(i));
      return_select[i] = ret_match & (ret_index == 8'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_alloc <= '0;
      entry_queued <= '0;
      entry_out <= '0;
    end else begin
      entry_alloc <= tail_select | (entry_alloc & ~(head_select & {N{release_head}}));
      entry_queued <= tail_select | (entry_queued & ~grant_select & ~drop_select & ~(head_select & {N{remove}}));
      entry_out <= grant_select | (entry_out & ~return_select & ~({N{cfg_flush}} & ~entry_alloc));
    end
  end

  // The gens survive a core reset, so that the first use of an index after it has the other gen than the
  // index's last use before it, and a return held over the reset is dropped. Only a cold reset (both
  // resets at once, as at power-up) clears them.
  always_ff @(posedge clk) begin
    if (!cold_rst_n) begin
      entry_gen <= '0;
    end else if (rst_n) begin
      entry_gen <= entry_gen ^ tail_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (tail_select[i]) begin
        entry_done[i] <= 1'b0;
      end else if (return_select[i] && entry_alloc[i]) begin
        entry_done[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (return_select[i] && entry_alloc[i]) begin
        entry_verdict[i] <= ret_verdict;
      end
    end
  end

  // descriptor banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_128x64_1r1w u_sram (
      .clk   (clk),
      .ren   (release_head & (head_ptr[0] == bank[0])),
      .raddr (head_ptr[7:1]),
      .rdata (bank_rdata[bank]),
      .wen   (s1_valid & (s1_index[0] == bank[0])),
      .waddr (s1_index[7:1]),
      .wdata (s1_desc)
    );
  end

  // The read data waits in the macro's output register until the output buffer has room
  assign m_advance = m_valid & ~spare_valid;
  assign m_desc = m_bank ? bank_rdata[1] : bank_rdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else if (release_head) begin
      m_valid <= 1'b1;
    end else if (m_advance) begin
      m_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_head) begin
      m_bank <= head_ptr[0];
      m_verdict <= release_timeout ? VERDICT_TIMEOUT : head_verdict;
    end
  end

  // output buffer
  assign main_free = ~pb_out_valid | pb_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      pb_out_valid <= spare_valid | m_advance;
      spare_valid <= 1'b0;
    end else if (m_advance) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free && spare_valid) begin
      pb_out_desc <= spare_desc;
      pb_out_verdict <= spare_verdict;
    end else if (main_free && m_advance) begin
      pb_out_desc <= m_desc;
      pb_out_verdict <= m_verdict;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && m_advance) begin
      spare_desc <= m_desc;
      spare_verdict <= m_verdict;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {8'd0, alloc} - {8'd0, release_head};
    end
  end

  // The quarantine count follows its events one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarantine_enter_now <= 1'b0;
      quarantine_enter_late <= 1'b0;
      quarantine_leave <= 1'b0;
      quarantine_flush <= 1'b0;
    end else begin
      quarantine_enter_now <= quarantine_now;
      quarantine_enter_late <= quarantine_late;
      quarantine_leave <= ret_late;
      quarantine_flush <= cfg_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarantined <= '0;
    end else if (quarantine_flush) begin
      quarantined <= {8'd0, quarantine_enter_now} + {8'd0, quarantine_enter_late};
    end else begin
      quarantined <= quarantined + {8'd0, quarantine_enter_now} + {8'd0, quarantine_enter_late}
                   - {8'd0, quarantine_leave};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_drops <= '0;
    end else if (drops_clear) begin
      return_drops <= {15'd0, ret_drop};
    end else if (ret_drop && return_drops != 16'hFFFF) begin
      return_drops <= return_drops + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeouts <= '0;
    end else if (timeouts_clear) begin
      timeouts <= {15'd0, release_timeout};
    end else if (release_timeout && timeouts != 16'hFFFF) begin
      timeouts <= timeouts + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_returns <= '0;
    end else if (late_clear) begin
      late_returns <= {15'd0, ret_late};
    end else if (ret_late && late_returns != 16'hFFFF) begin
      late_returns <= late_returns + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      badtag_valid <= 1'b0;
    end else if (ret_drop) begin
      badtag_valid <= 1'b1;
    end else if (badtag_clear) begin
      badtag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      badtag <= '0;
    end else if (ret_drop) begin
      badtag <= ret_tag;
    end
  end

endmodule
