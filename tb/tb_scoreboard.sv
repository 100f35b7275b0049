// Port-level checker that follows every descriptor from ingress to egress
module tb_scoreboard
  import dispatcher_tb_pkg::*;
(
  input logic          clk,
  input logic          presetn,
  input logic [7:0]    pb_in_valid,
  input logic [511:0]  pb_in_desc,
  input logic [7:0]    pb_in_ready,
  input logic [7:0]    pb_out_valid,
  input logic [511:0]  pb_out_desc,
  input logic [31:0]   pb_out_verdict,
  input logic [7:0]    pb_out_ready,
  input logic [15:0]   eng_disp_valid,
  input logic [1023:0] eng_disp_data,
  input logic [15:0]   eng_disp_credit,
  input logic [15:0]   eng_ret_valid,
  input logic [511:0]  eng_ret_data,
  input logic [15:0]   eng_ret_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RECORDS = 1 << 17;
  localparam int FOREVER = 32'h3FFF_FFFF;
  localparam int HISTORY = 4096;

  localparam int ENTRY_FREE = 0;
  localparam int ENTRY_QUARANTINED = 1;
  localparam int ENTRY_UNSURE = 2;

  // configuration parameters with a value history
  localparam int P_THRESHOLD = 0;
  localparam int P_AGE = 1;
  localparam int P_SPREAD = 2;
  localparam int P_EPOCH_PERIOD = 3;
  localparam int P_PROMO_CHARGE = 4;
  localparam int P_LIMIT = 5;
  localparam int P_WEIGHT = P_LIMIT + ENGINES;
  localparam int PARAMS = P_WEIGHT + ENGINES;

  localparam int WRITE_LANDED = 0;
  localparam int WRITE_LOST = 1;
  localparam int WRITE_UNSURE = 2;

  bit active = 0;
  int generation = 0;
  bit in_reset = 0;
  int reset_fall = 0;
  int reset_rise = 0;
  int cold_edges = 0;

  // descriptor records
  int record_count = 0;
  logic [63:0] rec_desc [RECORDS];
  int rec_port [RECORDS];
  int rec_accept [RECORDS];
  int rec_prev [RECORDS];
  int rec_pending_at_accept [RECORDS];
  int rec_quarantined_at_accept [RECORDS];
  logic [31:0] rec_estimate [RECORDS];
  bit rec_mouse [RECORDS];
  bit rec_seen [RECORDS];
  bit rec_cancelled [RECORDS];
  bit rec_returned [RECORDS];
  bit rec_egressed [RECORDS];
  bit rec_gen [RECORDS];
  int rec_index [RECORDS];
  int rec_dispatch [RECORDS];
  int rec_engine [RECORDS];
  int rec_return_cycle [RECORDS];
  logic [3:0] rec_return_verdict [RECORDS];
  int rec_h_low [RECORDS];
  int rec_done_low [RECORDS];
  int rec_egress [RECORDS];
  logic [3:0] rec_verdict [RECORDS];
  bit rec_timed_out [RECORDS];

  // ports
  int pending [PORTS][$];
  int undispatched [PORTS][$];
  int last_record [PORTS];
  int accepted_total [PORTS];
  int egressed_total [PORTS];
  int timed_out_total [PORTS];
  int last_timeout_egress [PORTS];
  logic [31:0] expected_estimate [PORTS][$];
  int handle_record [longint];

  // reorder entries as seen from outside
  bit entry_gen [PORTS][256];
  bit gen_unsure [PORTS][256];
  bit entry_out [PORTS][256];
  bit entry_alloc [PORTS][256];
  bit entry_was_quarantined [PORTS][256];
  int entry_record [PORTS][256];
  int entry_change [PORTS][256];
  int tail [PORTS];
  int last_allocation [PORTS];
  bit tail_unsure [PORTS];
  int quarantined [PORTS];
  bit flush_open [PORTS];
  int flush_start [PORTS];
  int flush_end [PORTS];
  bit entry_unsure [PORTS][256];
  int quarantined_unsure [PORTS];

  // engines
  int outstanding [ENGINES];
  int words_sent [ENGINES];
  int credits_seen [ENGINES];
  int arrival_cycle [ENGINES][$];
  int arrival_slice [ENGINES][$];
  int level_ring [ENGINES][HISTORY];
  int peak_ring [ENGINES][HISTORY];
  int words_ring [ENGINES][HISTORY];
  int level_start = 0;
  bit credit_at_zero [ENGINES];
  logic [15:0] cancel_engines = '0;

  // returns per slice, for the delivery bound
  int return_cycles [PORTS][$];

  // Counters are kept as ranges, because where two events race inside the design
  // (a return against a timeout, say) the ports do not show which came first.
  int timeouts_low [PORTS];
  int timeouts_high [PORTS];
  int drops_low [PORTS];
  int drops_high [PORTS];
  int late_low [PORTS];
  int late_high [PORTS];
  logic [27:0] badtag_tag [PORTS][$];
  int badtag_cycle [PORTS][$];
  bit badtag_unsure [PORTS];
  int refused_low [PORTS];
  int refused_high [PORTS];
  bit refused_known [PORTS];
  int table_expected [PORTS];
  bit refusal_possible [PORTS];
  bit promotion_possible = 0;
  int credit_drops_low = 0;
  int credit_drops_high = 0;
  int clear_mark [PORTS][5];
  int credit_clear_mark = 0;

  // configuration
  localparam int CFG_SLOTS = 256;
  int cfg_from [PARAMS][CFG_SLOTS];
  int cfg_to [PARAMS][CFG_SLOTS];
  logic [31:0] cfg_value [PARAMS][CFG_SLOTS];
  int cfg_count [PARAMS];
  int cfg_open [PARAMS];
  int cfg_alternative [PARAMS];
  logic [31:0] cfg_shadow [PARAMS];
  int epoch_from [$];
  int epoch_to [$];
  int epoch_timer_window = -1;

  // flows
  logic [31:0] sketch [PORTS][4][256];
  logic [31:0] flow_peak [longint];
  logic [20:0] flow_map [longint];
  int flow_first_nondefault [longint];
  int flow_cross [longint];
  logic [15:0] flow_engines [longint];

  // dispatch latency
  int histogram_size = 64;
  int latency_histogram [64];
  int uncontended_count = 0;
  int uncontended_max = 0;
  int contended_count = 0;

  // The model is cleared by one process, at start and at the end of every core reset.
  bit clear_request = 0;

  // +trace_from=N +trace_to=M print every transfer at the ports in that window
  int trace_from = -1;
  int trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    clear_model();
    forever begin
      @(clear_request);
      clear_model();
      active = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // model reset

  function automatic void clear_model();
    generation++;
    record_count = 0;
    reset_gens();
    for (int p = 0; p < port_count; p++) begin
      pending[p].delete();
      undispatched[p].delete();
      expected_estimate[p].delete();
      return_cycles[p].delete();
      badtag_tag[p].delete();
      badtag_cycle[p].delete();
      last_record[p] = -1;
      accepted_total[p] = 0;
      egressed_total[p] = 0;
      timed_out_total[p] = 0;
      last_timeout_egress[p] = -1000000;
      tail[p] = 0;
      last_allocation[p] = -1000000;
      tail_unsure[p] = 0;
      quarantined[p] = 0;
      flush_open[p] = 0;
      flush_start[p] = -1000000;
      flush_end[p] = -1000000;
      quarantined_unsure[p] = 0;
      timeouts_low[p] = 0;
      timeouts_high[p] = 0;
      drops_low[p] = 0;
      drops_high[p] = 0;
      late_low[p] = 0;
      late_high[p] = 0;
      badtag_unsure[p] = 0;
      refused_low[p] = 0;
      refused_high[p] = 0;
      refused_known[p] = 0;
      table_expected[p] = -1;
      refusal_possible[p] = 0;
      for (int b = 0; b < 5; b++) clear_mark[p][b] = 0;
      for (int i = 0; i < 256; i++) begin
        entry_out[p][i] = 0;
        entry_alloc[p][i] = 0;
        entry_was_quarantined[p][i] = 0;
        entry_unsure[p][i] = 0;
        entry_record[p][i] = -1;
        entry_change[p][i] = -1000000;
      end
      for (int r = 0; r < 4; r++) begin
        for (int i = 0; i < 256; i++) sketch[p][r][i] = '0;
      end
    end
    for (int e = 0; e < engine_count; e++) begin
      outstanding[e] = 0;
      words_sent[e] = 0;
      credits_seen[e] = 0;
      credit_at_zero[e] = 0;
      arrival_cycle[e].delete();
      arrival_slice[e].delete();
      for (int i = 0; i < HISTORY; i++) begin
        level_ring[e][i] = 0;
        peak_ring[e][i] = 0;
        words_ring[e][i] = 0;
      end
    end
    level_start = tb_cycle;
    handle_record.delete();
    flow_peak.delete();
    flow_map.delete();
    flow_first_nondefault.delete();
    flow_cross.delete();
    flow_engines.delete();
    epoch_from.delete();
    epoch_to.delete();
    epoch_timer_window = -1;
    promotion_possible = 0;
    credit_drops_low = 0;
    credit_drops_high = 0;
    credit_clear_mark = 0;
    for (int i = 0; i < histogram_size; i++) latency_histogram[i] = 0;
    uncontended_count = 0;
    uncontended_max = 0;
    contended_count = 0;
    cfg_reset_all(int'(tb_cycle));
  endfunction

  // A core reset alone keeps the reorder gens. A cold reset, presetn low for at least
  // three clk edges of the core reset, clears them, and a shorter overlap may or may not.
  // Descriptors that had not reached an engine may have taken their entries, and so
  // toggled those gens, before the reset acted.
  function automatic void reset_gens();
    for (int p = 0; p < port_count; p++) begin
      int span;
      span = undispatched[p].size() + quarantined[p];
      for (int i = 0; i < 256; i++) begin
        if (cold_edges >= 3) begin
          entry_gen[p][i] = 0;
          gen_unsure[p][i] = 0;
        end else if (cold_edges > 0 || (i - tail[p] + 256) % 256 < span) begin
          gen_unsure[p][i] = 1;
        end
      end
    end
  endfunction

  function automatic void core_reset_fall(int cycle);
    active = 0;
    in_reset = 1;
    reset_fall = cycle;
    cold_edges = 0;
  endfunction

  function automatic void core_reset_rise(int cycle);
    in_reset = 0;
    reset_rise = cycle;
    clear_request = !clear_request;
  endfunction

  function automatic void set_cancel_engines(logic [15:0] mask);
    cancel_engines = mask;
  endfunction

  function automatic void expect_estimate(int port, logic [31:0] estimate);
    expected_estimate[port].push_back(estimate);
  endfunction

  // ---------------------------------------------------------------------------
  // configuration history

  function automatic logic [31:0] reset_value(int param);
    case (param)
      P_THRESHOLD: return THRESHOLD_RESET;
      P_AGE: return AGE_LIMIT_RESET;
      P_SPREAD: return SPREAD_RESET;
      P_EPOCH_PERIOD: return 0;
      P_PROMO_CHARGE: return PROMO_CHARGE_RESET;
      default: return (param < P_WEIGHT) ? 32'd8 : 32'd1;
    endcase
  endfunction

  function automatic void cfg_reset_all(int cycle);
    for (int k = 0; k < PARAMS; k++) begin
      cfg_from[k][0] = cycle;
      cfg_to[k][0] = FOREVER;
      cfg_value[k][0] = reset_value(k);
      cfg_count[k] = 1;
      cfg_open[k] = 0;
      cfg_alternative[k] = -1;
      cfg_shadow[k] = reset_value(k);
    end
  endfunction

  function automatic void cfg_begin(int param, logic [31:0] value, int cycle);
    int slot;
    slot = cfg_count[param];
    if (slot >= CFG_SLOTS) begin
      tb_error("configuration history full");
      return;
    end
    cfg_from[param][slot] = cycle;
    cfg_to[param][slot] = FOREVER;
    cfg_value[param][slot] = value;
    cfg_count[param] = slot + 1;
  endfunction

  // The core applies a write somewhere between the start of the APB access and its
  // completion; the registered buses to the slices add a few cycles after that.
  function automatic void cfg_end(int param, int outcome, int cycle);
    int added;
    added = cfg_count[param] - 1;
    case (outcome)
      WRITE_LANDED: begin
        cfg_to[param][cfg_open[param]] = cycle + 8;
        if (cfg_alternative[param] >= 0) begin
          cfg_to[param][cfg_alternative[param]] = cycle + 8;
          cfg_alternative[param] = -1;
        end
        cfg_open[param] = added;
        cfg_shadow[param] = cfg_value[param][added];
      end
      WRITE_LOST: begin
        cfg_to[param][added] = cfg_from[param][added] - 1;
      end
      default: begin
        cfg_alternative[param] = added;
      end
    endcase
  endfunction

  function automatic void cfg_resolve(int param, logic [31:0] value, logic [31:0] mask, int cycle);
    int alternative;
    alternative = cfg_alternative[param];
    if (alternative < 0) return;
    if ((value & mask) == (cfg_value[param][alternative] & mask)) begin
      cfg_to[param][cfg_open[param]] = cycle;
      cfg_open[param] = alternative;
      cfg_shadow[param] = cfg_value[param][alternative];
    end else begin
      cfg_to[param][alternative] = cycle;
    end
    cfg_alternative[param] = -1;
  endfunction

  function automatic logic [31:0] cfg_min(int param, int first, int last);
    logic [31:0] result;
    bit found;
    found = 0;
    result = '1;
    for (int i = 0; i < cfg_count[param]; i++) begin
      if (cfg_to[param][i] >= cfg_from[param][i] && cfg_from[param][i] <= last && cfg_to[param][i] >= first) begin
        if (!found || cfg_value[param][i] < result) result = cfg_value[param][i];
        found = 1;
      end
    end
    return found ? result : cfg_shadow[param];
  endfunction

  function automatic logic [31:0] cfg_max(int param, int first, int last);
    logic [31:0] result;
    bit found;
    found = 0;
    result = '0;
    for (int i = 0; i < cfg_count[param]; i++) begin
      if (cfg_to[param][i] >= cfg_from[param][i] && cfg_from[param][i] <= last && cfg_to[param][i] >= first) begin
        if (!found || cfg_value[param][i] > result) result = cfg_value[param][i];
        found = 1;
      end
    end
    return found ? result : cfg_shadow[param];
  endfunction

  function automatic bit cfg_changes(int param, int first, int last);
    int count;
    count = 0;
    for (int i = 0; i < cfg_count[param]; i++) begin
      if (cfg_to[param][i] >= cfg_from[param][i] && cfg_from[param][i] <= last && cfg_to[param][i] >= first) count++;
    end
    return count > 1;
  endfunction

  // smallest head-age limit in force over a window, 0 when the timer was off throughout
  function automatic int age_floor(int first, int last);
    int result;
    result = 0;
    for (int i = 0; i < cfg_count[P_AGE]; i++) begin
      if (cfg_to[P_AGE][i] >= cfg_from[P_AGE][i] && cfg_from[P_AGE][i] <= last && cfg_to[P_AGE][i] >= first) begin
        int age;
        age = effective_age(cfg_value[P_AGE][i]);
        if (age != 0 && (result == 0 || age < result)) result = age;
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] threshold_floor();
    return cfg_min(P_THRESHOLD, reset_rise, int'(tb_cycle) + 16);
  endfunction

  // register writes, called around each APB write

  function automatic void write_begin(logic [11:0] address, logic [31:0] data, int cycle);
    if (address == REG_THRESHOLD) cfg_begin(P_THRESHOLD, data, cycle);
    else if (address == REG_AGE_LIMIT) cfg_begin(P_AGE, {16'h0, data[15:0]}, cycle);
    else if (address == REG_SPREAD) cfg_begin(P_SPREAD, {29'h0, data[2:0]}, cycle);
    else if (address == REG_EPOCH_PERIOD) begin
      cfg_begin(P_EPOCH_PERIOD, data, cycle);
      if (data != 0 && epoch_timer_window < 0) begin
        epoch_from.push_back(cycle);
        epoch_to.push_back(FOREVER);
        epoch_timer_window = epoch_from.size() - 1;
      end
    end else if (address == REG_PROMO_CHARGE) cfg_begin(P_PROMO_CHARGE, {24'h0, data[7:0]}, cycle);
    else if (address == REG_CTRL) begin
      if (data[0]) begin
        epoch_from.push_back(cycle);
        epoch_to.push_back(FOREVER);
      end
    end else if (address >= REG_ENG_CFG && address < REG_ENG_STAT) begin
      int engine;
      engine = (address - REG_ENG_CFG) / 4;
      cfg_begin(P_LIMIT + engine, {24'h0, data[7:0]}, cycle);
      cfg_begin(P_WEIGHT + engine, {28'h0, data[11:8]}, cycle);
    end else if (address == REG_CREDIT_DROPS) begin
      credit_clear_mark = credit_drops_high;
    end else if (address >= REG_SLICE && address < 12'h200) begin
      int port;
      port = (address - REG_SLICE) / 32;
      if ((address & 12'h01F) == SLICE_CLEAR) begin
        clear_mark[port][0] = drops_high[port];
        clear_mark[port][1] = timeouts_high[port];
        clear_mark[port][2] = refused_high[port];
        clear_mark[port][3] = late_high[port];
        clear_mark[port][4] = drops_high[port];
      end else if ((address & 12'h01F) == SLICE_FLUSH && data[0]) begin
        flush_open[port] = 1;
        flush_start[port] = cycle;
      end
    end
  endfunction

  // A core reset between the two calls has already put every register back to its reset value.

  function automatic void write_end(logic [11:0] address, logic [31:0] data, int outcome, int cycle, int token);
    if (token != generation) return;
    if (address == REG_THRESHOLD) cfg_end(P_THRESHOLD, outcome, cycle);
    else if (address == REG_AGE_LIMIT) cfg_end(P_AGE, outcome, cycle);
    else if (address == REG_SPREAD) cfg_end(P_SPREAD, outcome, cycle);
    else if (address == REG_PROMO_CHARGE) cfg_end(P_PROMO_CHARGE, outcome, cycle);
    else if (address == REG_EPOCH_PERIOD) begin
      cfg_end(P_EPOCH_PERIOD, outcome, cycle);
      if (data == 0 && outcome == WRITE_LANDED && epoch_timer_window >= 0) begin
        epoch_to[epoch_timer_window] = cycle + 8;
        epoch_timer_window = -1;
      end
    end else if (address == REG_CTRL) begin
      if (data[0]) begin
        if (outcome == WRITE_LOST) begin
          epoch_to[epoch_to.size() - 1] = epoch_from[epoch_from.size() - 1] - 1;
        end else if (outcome == WRITE_LANDED) begin
          epoch_to[epoch_to.size() - 1] = cycle + 8;
        end
      end
    end else if (address >= REG_ENG_CFG && address < REG_ENG_STAT) begin
      int engine;
      engine = (address - REG_ENG_CFG) / 4;
      cfg_end(P_LIMIT + engine, outcome, cycle);
      cfg_end(P_WEIGHT + engine, outcome, cycle);
    end else if (address == REG_CREDIT_DROPS && outcome == WRITE_LANDED) begin
      credit_drops_low = 0;
      credit_drops_high = credit_drops_high - credit_clear_mark;
    end else if (address >= REG_SLICE && address < 12'h200 && outcome == WRITE_LANDED) begin
      int port;
      port = (address - REG_SLICE) / 32;
      if ((address & 12'h01F) == SLICE_CLEAR) begin
        if (data[0]) begin
          drops_low[port] = 0;
          drops_high[port] -= clear_mark[port][0];
        end
        if (data[1]) begin
          timeouts_low[port] = 0;
          timeouts_high[port] -= clear_mark[port][1];
        end
        if (data[2]) begin
          refused_low[port] = 0;
          refused_high[port] -= clear_mark[port][2];
        end
        if (data[3]) begin
          late_low[port] = 0;
          late_high[port] -= clear_mark[port][3];
        end
        if (data[4]) begin
          badtag_tag[port].delete();
          badtag_cycle[port].delete();
          badtag_unsure[port] = drops_high[port] != clear_mark[port][4];
        end
      end else if ((address & 12'h01F) == SLICE_FLUSH && data[0]) begin
        // We see a quarantine only when its descriptor leaves, a few cycles after the
        // timeout, so entries quarantined close to the flush may have been freed or not.
        for (int i = 0; i < 256; i++) begin
          if (entry_out[port][i] && !entry_alloc[port][i]) begin
            if (entry_change[port][i] < flush_start[port] - 8 && !entry_unsure[port][i]) begin
              release_quarantine(port, i, cycle);
            end else if (!entry_unsure[port][i]) begin
              entry_unsure[port][i] = 1;
              quarantined_unsure[port]++;
            end
          end
        end
        flush_open[port] = 0;
        flush_end[port] = cycle;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // engine credit levels

  // outstanding count of every engine in every cycle of the last HISTORY cycles
  // Each cycle keeps the count after its words (the peak) and after its credits.
  function automatic void record_levels(int cycle);
    for (int e = 0; e < engine_count; e++) begin
      level_ring[e][cycle % HISTORY] = outstanding[e];
      words_ring[e][cycle % HISTORY] = words_sent[e];
    end
  endfunction

  function automatic int level_at(int engine, int cycle, bit peak);
    if (cycle < level_start) return 0;
    if (cycle >= int'(tb_cycle)) return outstanding[engine];
    return peak ? peak_ring[engine][cycle % HISTORY] : level_ring[engine][cycle % HISTORY];
  endfunction

  function automatic int words_by(int engine, int cycle);
    if (cycle < level_start) return 0;
    if (cycle >= int'(tb_cycle)) return words_sent[engine];
    return words_ring[engine][cycle % HISTORY];
  endfunction

  // The design counts a word when its arbiter chooses it, two cycles before the word
  // shows at the port, and takes a credit off two cycles after the pulse. This is the
  // design's count in a cycle, or -1 when the history is too short.
  function automatic int design_count(int engine, int cycle);
    if (cycle - 2 < int'(tb_cycle) - HISTORY + 2) return -1;
    return level_at(engine, cycle - 2, 1'b0) + words_by(engine, cycle + 1) - words_by(engine, cycle - 2);
  endfunction

  // highest and lowest outstanding count over a window; -1 when the history is too short
  function automatic int level_max(int engine, int first, int last);
    int result;
    if (first < int'(tb_cycle) - HISTORY + 2) return -1;
    result = 0;
    for (int c = first; c <= last; c++) begin
      int level;
      level = level_at(engine, c, 1'b1);
      if (level > result) result = level;
    end
    return result;
  endfunction

  function automatic int level_min(int engine, int first, int last);
    int result;
    if (first < int'(tb_cycle) - HISTORY + 2) first = int'(tb_cycle) - HISTORY + 2;
    result = 1 << 20;
    for (int c = first; c <= last; c++) begin
      int level;
      level = level_at(engine, c, 1'b0);
      if (level < result) result = level;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // reorder index allocation
  //
  // The tail allocates in order and skips quarantined entries. We learn that an
  // entry is quarantined only when its descriptor leaves with a timeout, a few
  // cycles after the fact, so entries whose state changed near the allocation are
  // accepted either way.

  function automatic int entry_state(int port, int index, int record);
    if (entry_alloc[port][index]) begin
      int older;
      older = entry_record[port][index];
      if (older >= 0 && rec_seen[older] && !rec_returned[older]) return ENTRY_UNSURE;
      return ENTRY_FREE;
    end
    if (entry_out[port][index]) begin
      if (entry_unsure[port][index] || flush_open[port] || entry_change[port][index] + 40 >= rec_accept[record]) begin
        return ENTRY_UNSURE;
      end
      return ENTRY_QUARANTINED;
    end
    // the tail may have passed this entry while it was still quarantined, as soon as
    // it allocated the entry before it
    if (entry_was_quarantined[port][index] && entry_change[port][index] + 40 >= last_allocation[port]) begin
      return ENTRY_UNSURE;
    end
    return ENTRY_FREE;
  endfunction

  function automatic void release_quarantine(int port, int index, int cycle);
    entry_out[port][index] = 0;
    entry_was_quarantined[port][index] = 1;
    entry_change[port][index] = cycle;
    if (quarantined[port] > 0) quarantined[port]--;
    if (entry_unsure[port][index] && quarantined_unsure[port] > 0) quarantined_unsure[port]--;
    entry_unsure[port][index] = 0;
  endfunction

  function automatic bit among_oldest(int port, int record, int count);
    for (int i = 0; i < pending[port].size() && i < count; i++) begin
      if (pending[port][i] == record) return 1;
    end
    return 0;
  endfunction

  function automatic void assign_index(int port, int record, int observed, logic observed_gen, int cycle);
    int candidates [$];
    int index;
    int chosen;
    bit unsure;

    index = tail[port];
    for (int step = 0; step < 256; step++) begin
      int state;
      state = entry_state(port, index, record);
      if (state == ENTRY_FREE) begin
        candidates.push_back(index);
        break;
      end
      if (state == ENTRY_UNSURE) candidates.push_back(index);
      index = (index + 1) % 256;
    end

    unsure = tail_unsure[port];
    if (observed < 0) begin
      if (candidates.size() == 0) begin
        tb_error($sformatf("slice %0d: no reorder entry can be free for a cancelled descriptor", port));
        return;
      end
      chosen = candidates[0];
      tail_unsure[port] = candidates.size() > 1 || unsure;
    end else begin
      bit listed;
      listed = 0;
      foreach (candidates[i]) if (candidates[i] == observed) listed = 1;
      if (!listed && !unsure) begin
        string text;
        text = "";
        foreach (candidates[i]) text = {text, $sformatf(" %0d", candidates[i])};
        tb_error($sformatf("slice %0d: descriptor %h got reorder index %0d, expected%s", port,
                           rec_desc[record], observed, text));
      end
      chosen = observed;
      tail_unsure[port] = 0;
    end

    if (entry_alloc[port][chosen] && entry_record[port][chosen] != record) begin
      if (!among_oldest(port, entry_record[port][chosen], 4)) begin
        tb_error($sformatf("slice %0d: reorder index %0d reused while it still holds descriptor %h", port,
                           chosen, rec_desc[entry_record[port][chosen]]));
      end
    end
    if (observed >= 0 && entry_out[port][chosen] && entry_state(port, chosen, record) != ENTRY_UNSURE) begin
      tb_error($sformatf("slice %0d: reorder index %0d reused while its word is still out", port, chosen));
    end

    entry_gen[port][chosen] = !entry_gen[port][chosen];
    if (observed >= 0 && entry_gen[port][chosen] != observed_gen) begin
      if (unsure || gen_unsure[port][chosen]) begin
        entry_gen[port][chosen] = observed_gen;
      end else begin
        tb_error($sformatf("slice %0d: index %0d sent with generation %0d, expected %0d", port, chosen,
                           observed_gen, entry_gen[port][chosen]));
        entry_gen[port][chosen] = observed_gen;
      end
    end
    if (observed >= 0) gen_unsure[port][chosen] = 0;
    if (entry_out[port][chosen] && !entry_alloc[port][chosen]) release_quarantine(port, chosen, cycle);
    entry_alloc[port][chosen] = 1;
    entry_out[port][chosen] = 0;
    entry_was_quarantined[port][chosen] = 0;
    entry_record[port][chosen] = record;
    entry_change[port][chosen] = cycle;
    rec_index[record] = chosen;
    rec_gen[record] = entry_gen[port][chosen];
    tail[port] = (chosen + 1) % 256;
    last_allocation[port] = rec_accept[record];
  endfunction

  // ---------------------------------------------------------------------------
  // ingress

  function automatic logic [31:0] update_sketch(int port, logic [23:0] flow_hash, logic [13:0] length);
    logic [31:0] estimate;
    estimate = '1;
    for (int row = 0; row < 4; row++) begin
      int index;
      index = sketch_index(flow_hash, row);
      sketch[port][row][index] = sketch[port][row][index] + 32'(length);
      if (sketch[port][row][index] < estimate) estimate = sketch[port][row][index];
    end
    return estimate;
  endfunction

  function automatic longint flow_key(int port, logic [23:0] flow_hash);
    return (longint'(port) << 24) | longint'(flow_hash);
  endfunction

  function automatic void on_ingress(int port, logic [63:0] desc, int cycle);
    int record;
    logic [23:0] flow_hash;
    logic [31:0] estimate;
    logic [31:0] peak;
    logic [31:0] floor;
    longint key;

    if (record_count >= RECORDS) begin
      tb_error("descriptor record table full");
      return;
    end
    record = record_count;
    record_count++;

    rec_desc[record] = desc;
    rec_port[record] = port;
    rec_accept[record] = cycle;
    rec_prev[record] = last_record[port];
    rec_pending_at_accept[record] = pending[port].size();
    rec_quarantined_at_accept[record] = quarantined[port];
    rec_seen[record] = 0;
    rec_cancelled[record] = 0;
    rec_returned[record] = 0;
    rec_egressed[record] = 0;
    rec_gen[record] = 0;
    rec_index[record] = -1;
    rec_dispatch[record] = -1;
    rec_engine[record] = -1;
    rec_return_cycle[record] = -1;
    rec_return_verdict[record] = '0;
    rec_h_low[record] = cycle + 1;
    rec_done_low[record] = cycle + 1;
    rec_egress[record] = -1;
    rec_verdict[record] = '0;
    rec_timed_out[record] = 0;
    last_record[port] = record;
    pending[port].push_back(record);
    undispatched[port].push_back(record);
    accepted_total[port]++;
    handle_record[flow_key(port, {4'h0, desc_handle(desc)})] = record;

    // the bench's own count-min sketch; epochs never clear it, so it bounds the design's
    flow_hash = desc_hash(desc);
    estimate = update_sketch(port, flow_hash, desc_length(desc));
    rec_estimate[record] = estimate;
    key = flow_key(port, flow_hash);
    peak = flow_peak.exists(key) ? flow_peak[key] : 32'h0;
    floor = threshold_floor();
    rec_mouse[record] = peak < floor;
    if (estimate > peak) flow_peak[key] = estimate;
    if (estimate >= floor) begin
      refusal_possible[port] = 1;
      promotion_possible = 1;
    end
    if (!flow_cross.exists(key) && estimate >= cfg_max(P_THRESHOLD, cycle - 8, cycle + 8)) begin
      flow_cross[key] = cycle;
    end

    if (expected_estimate[port].size() > 0) begin
      logic [31:0] reference;
      reference = expected_estimate[port].pop_front();
      if (reference != estimate) begin
        tb_error($sformatf("port %0d: reference estimate %0d for %h, bench sketch gives %0d", port,
                           reference, desc, estimate));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // dispatch words

  function automatic bit cancel_possible(int record, int cycle);
    int age;
    logic [3:0] engine;
    age = age_floor(rec_accept[record], cycle);
    if (age == 0) return 0;
    if (rec_accept[record] + age - 2 > cycle) return 0;
    engine = default_engine(desc_hash(rec_desc[record]));
    if (rec_mouse[record] && !cancel_engines[engine]) return 0;
    if (!rec_mouse[record] && cancel_engines == 0) return 0;
    return 1;
  endfunction

  // Epoch windows split the run into segments; a descriptor whose pipeline time
  // overlaps a window could be on either side and is left out of the stickiness check.
  function automatic int segment_of(int accept, int dispatch);
    int segment;
    segment = 0;
    for (int i = 0; i < epoch_from.size(); i++) begin
      if (epoch_to[i] < epoch_from[i]) continue;
      if (epoch_to[i] < accept + 3) segment++;
      else if (epoch_from[i] <= dispatch) return -1;
    end
    return segment;
  endfunction

  function automatic void check_engine(int record, int engine, int cycle);
    logic [63:0] desc;
    logic [23:0] flow_hash;
    logic [3:0] home;
    int port;
    int segment;
    longint key;

    desc = rec_desc[record];
    flow_hash = desc_hash(desc);
    home = default_engine(flow_hash);
    port = rec_port[record];

    // a flow that never reached the threshold is not in the table
    if (rec_mouse[record] && engine != home) begin
      tb_error($sformatf("port %0d: flow %h below the threshold (estimate %0d) went to engine %0d, default %0d",
                         port, flow_hash, rec_estimate[record], engine, home));
    end

    key = flow_key(port, flow_hash);
    if (engine != home && !flow_first_nondefault.exists(key)) flow_first_nondefault[key] = cycle;
    if (flow_first_nondefault.exists(key)) begin
      logic [15:0] mask;
      mask = flow_engines.exists(key) ? flow_engines[key] : 16'h0;
      flow_engines[key] = mask | (16'h1 << engine);
    end

    // once promoted, each sub-flow class stays on one engine, and classes do not share
    segment = segment_of(rec_accept[record], cycle);
    if (segment >= 0 && !cfg_changes(P_SPREAD, reset_rise, cycle)) begin
      logic [20:0] map;
      int spread;
      int class_number;
      longint map_key;
      spread = effective_spread(cfg_shadow[P_SPREAD]);
      class_number = desc_subflow(desc) % spread;
      map_key = (longint'(segment) << 27) | key;
      map = flow_map.exists(map_key) ? flow_map[map_key] : 21'h0;
      if (!map[20]) begin
        if (engine != home) begin
          map[20] = 1'b1;
          map[16 + class_number] = 1'b1;
          map[4*class_number +: 4] = engine;
        end
      end else if (map[16 + class_number]) begin
        if (map[4*class_number +: 4] != engine) begin
          tb_error($sformatf("port %0d: elephant %h sub-flow %0d (class %0d) went to engine %0d, earlier %0d",
                             port, flow_hash, desc_subflow(desc), class_number, engine,
                             map[4*class_number +: 4]));
        end
      end else begin
        for (int c = 0; c < spread; c++) begin
          if (map[16 + c] && map[4*c +: 4] == engine) begin
            tb_error($sformatf("port %0d: elephant %h uses engine %0d for classes %0d and %0d",
                               port, flow_hash, engine, c, class_number));
          end
        end
        map[16 + class_number] = 1'b1;
        map[4*class_number +: 4] = engine;
      end
      flow_map[map_key] = map;
    end
  endfunction

  // The bound of 10 cycles from acceptance at pb_in to the word on eng_disp holds for
  // a descriptor that meets no contention. Cycles count from the edge that accepts the
  // descriptor to the edge at which the engine sees its word (9 in the nominal path).
  // From the ports we call a descriptor accepted at cycle a contended when
  //  - the previous descriptor of its port was cancelled, or reached its engine at
  //    a+9 or later, so the dispatch queue was not empty,
  //  - a timeout was released or a word cancelled on its port from a-5 on, or its
  //    port had quarantined entries (the tail skips those at a cost of one cycle),
  //  - its port already held 248 or more descriptors (reorder buffer nearly full),
  //  - a word from another slice reached the same engine from a+9 up to its own
  //    arrival (another slice ahead of it at the engine), or
  //  - the engine's outstanding count, by our own count, was within one of its limit
  //    in any cycle from a+6 up to its arrival (no credit).
  function automatic void check_latency(int record, int engine, int cycle, bit cancelled_now);
    int accept;
    int port;
    int latency;
    int previous;
    bit contended;
    int limit;
    int level;

    accept = rec_accept[record];
    port = rec_port[record];
    latency = cycle - accept;
    contended = cancelled_now;

    previous = rec_prev[record];
    if (previous >= 0) begin
      if (rec_cancelled[previous]) contended = 1;
      else if (rec_seen[previous] && rec_dispatch[previous] >= accept + 9) contended = 1;
    end
    if (last_timeout_egress[port] >= accept - 5) contended = 1;
    if (rec_quarantined_at_accept[record] > 0 || quarantined[port] > 0) contended = 1;
    if (rec_pending_at_accept[record] >= 248) contended = 1;

    for (int i = arrival_cycle[engine].size() - 1; i >= 0; i--) begin
      if (arrival_cycle[engine][i] < accept + 9) break;
      if (arrival_cycle[engine][i] < cycle && arrival_slice[engine][i] != port) contended = 1;
    end

    limit = cfg_min(P_LIMIT + engine, accept, cycle);
    level = level_max(engine, accept + 6, cycle - 1);
    if (level < 0 || level >= limit - 1) contended = 1;

    if (!contended) begin
      uncontended_count++;
      if (latency > uncontended_max) uncontended_max = latency;
      if (latency > 10) begin
        tb_error($sformatf("port %0d: uncontended descriptor %h took %0d cycles to engine %0d (accepted %0d)",
                           port, rec_desc[record], latency, engine, accept));
      end
    end else begin
      contended_count++;
      latency_histogram[(latency > 63) ? 63 : latency]++;
    end
  endfunction

  function automatic void on_word(int engine, logic [63:0] word, int cycle);
    int slice;
    int found;
    int limit;
    int record;
    bit cancelled_now;

    slice = word_slice(word);

    // credit limit in force when the word was granted, one cycle earlier
    limit = cfg_max(P_LIMIT + engine, cycle - 3, cycle - 1);
    if (outstanding[engine] + 1 > limit) begin
      tb_error($sformatf("engine %0d: word %h makes %0d outstanding, limit %0d", engine, word,
                         outstanding[engine] + 1, limit));
    end
    outstanding[engine]++;
    words_sent[engine]++;
    arrival_cycle[engine].push_back(cycle);
    arrival_slice[engine].push_back(slice);
    while (arrival_cycle[engine].size() > 64) begin
      void'(arrival_cycle[engine].pop_front());
      void'(arrival_slice[engine].pop_front());
    end

    found = -1;
    for (int j = 0; j < undispatched[slice].size() && j < 64; j++) begin
      int candidate;
      candidate = undispatched[slice][j];
      if (word_matches_desc(word, rec_desc[candidate])) begin
        found = j;
        break;
      end
      if (!cancel_possible(candidate, cycle)) break;
    end
    if (found < 0) begin
      tb_error($sformatf("engine %0d: word %h matches no descriptor waiting at slice %0d", engine, word, slice));
      return;
    end

    cancelled_now = found > 0;
    for (int j = 0; j < found; j++) begin
      int skipped;
      skipped = undispatched[slice].pop_front();
      rec_cancelled[skipped] = 1;
      assign_index(slice, skipped, -1, 1'b0, cycle);
    end
    record = undispatched[slice].pop_front();
    assign_index(slice, record, word_index(word), word_gen(word), cycle);
    rec_seen[record] = 1;
    rec_dispatch[record] = cycle;
    rec_engine[record] = engine;
    entry_out[slice][rec_index[record]] = 1;
    entry_change[slice][rec_index[record]] = cycle;

    check_engine(record, engine, cycle);
    check_latency(record, engine, cycle, cancelled_now);
  endfunction

  // ---------------------------------------------------------------------------
  // credits

  // A credit at zero is dropped, unless the design granted a word to that engine in
  // the same cycle; the word then shows one cycle later, so the decision waits a cycle.
  function automatic void on_credit(int engine);
    credits_seen[engine]++;
    if (outstanding[engine] > 0) outstanding[engine]--;
    else credit_at_zero[engine] = 1;
  endfunction

  function automatic void settle_credit(int engine, bit word_now);
    if (!credit_at_zero[engine]) return;
    credit_at_zero[engine] = 0;
    credit_drops_high++;
    if (word_now) begin
      if (outstanding[engine] > 0) outstanding[engine]--;
    end else begin
      credit_drops_low++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // returns

  // return against timeout, from acceptance at eng_ret
  localparam int RETURN_RACE_CYCLES = 5;

  // Each other return of the slice taken at the ports from 40 cycles before to 20 after
  // may be ahead of this one at the slice's arbiter, and adds a cycle.
  function automatic int delivery_bound(int port, int cycle);
    int count;
    count = 0;
    foreach (return_cycles[port][i]) begin
      if (return_cycles[port][i] >= cycle - 40 && return_cycles[port][i] <= cycle + 20) count++;
    end
    return RETURN_RACE_CYCLES + count - 1;
  endfunction

  function automatic void on_return(int engine, logic [31:0] data, int cycle);
    logic [27:0] tag;
    int slice;
    int index;
    logic gen;

    tag = data[31:4];
    slice = tag[27:25];
    index = tag[24:17];
    gen = tag[16];
    return_cycles[slice].push_back(cycle);
    while (return_cycles[slice].size() > 0 && return_cycles[slice][0] < cycle - HISTORY) begin
      void'(return_cycles[slice].pop_front());
    end

    if ((flush_open[slice] || entry_unsure[slice][index]) && entry_out[slice][index] && !entry_alloc[slice][index]
        && entry_gen[slice][index] == gen) begin
      // racing a flush: either a late return or a drop
      release_quarantine(slice, index, cycle);
      late_high[slice]++;
      drops_high[slice]++;
      badtag_unsure[slice] = 1;
      return;
    end

    if (entry_out[slice][index] && entry_gen[slice][index] == gen) begin
      int record;
      record = entry_record[slice][index];
      entry_out[slice][index] = 0;
      entry_change[slice][index] = cycle;
      if (!rec_egressed[record]) begin
        rec_returned[record] = 1;
        rec_return_cycle[record] = cycle;
        rec_return_verdict[record] = data[3:0];
      end else begin
        late_low[slice]++;
        late_high[slice]++;
        release_quarantine(slice, index, cycle);
      end
    end else begin
      drops_low[slice]++;
      drops_high[slice]++;
      badtag_tag[slice].push_back(tag);
      badtag_cycle[slice].push_back(cycle);
      if (badtag_tag[slice].size() > 16) begin
        void'(badtag_tag[slice].pop_front());
        void'(badtag_cycle[slice].pop_front());
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // egress

  function automatic void on_egress(int port, logic [63:0] desc, logic [3:0] verdict, int cycle);
    int record;
    int previous;
    int head_low;
    int age;
    bit timeout;

    if (pending[port].size() == 0) begin
      tb_error($sformatf("port %0d released %h with no descriptor waiting", port, desc));
      return;
    end
    record = pending[port].pop_front();
    egressed_total[port]++;
    if (desc != rec_desc[record]) begin
      tb_error($sformatf("port %0d released %h, expected %h (accepted at cycle %0d)", port, desc,
                         rec_desc[record], rec_accept[record]));
    end

    // a descriptor whose word was never seen was cancelled
    if (!rec_seen[record] && !rec_cancelled[record]) begin
      if (undispatched[port].size() > 0 && undispatched[port][0] == record) begin
        void'(undispatched[port].pop_front());
        rec_cancelled[record] = 1;
        assign_index(port, record, -1, 1'b0, cycle);
      end
    end
    if (rec_cancelled[record]) begin
      logic [3:0] home;
      home = default_engine(desc_hash(rec_desc[record]));
      if (rec_mouse[record] ? !cancel_engines[home] : cancel_engines == 0) begin
        tb_error($sformatf("port %0d: %h released without its word ever reaching an engine", port, desc));
      end
    end

    // earliest cycle the entry could have become the head without a verdict
    previous = rec_prev[record];
    head_low = rec_accept[record] + 1;
    if (previous >= 0 && rec_done_low[previous] > head_low) head_low = rec_done_low[previous];
    age = age_floor(head_low, cycle);

    timeout = 0;
    if (rec_returned[record]) begin
      if (verdict == rec_return_verdict[record]) begin
        if (verdict == VERDICT_TIMEOUT) timeouts_high[port]++;
      end else if (verdict == VERDICT_TIMEOUT) begin
        int bound;
        // the head times out at head_low + age + 1 at the earliest
        bound = delivery_bound(port, rec_return_cycle[record]);
        if (age == 0) begin
          tb_error($sformatf("port %0d: %h released with a timeout while the age timer is off", port, desc));
        end else if (rec_return_cycle[record] + bound < head_low + age + 1) begin
          tb_error($sformatf("port %0d: %h timed out although its verdict %0d was returned at cycle %0d",
                             port, desc, rec_return_verdict[record], rec_return_cycle[record]));
        end
        timeout = 1;
        late_high[port]++;
      end else begin
        tb_error($sformatf("port %0d: %h released with verdict %0d, its engine returned %0d", port, desc,
                           verdict, rec_return_verdict[record]));
      end
    end else begin
      if (verdict != VERDICT_TIMEOUT) begin
        tb_error($sformatf("port %0d: %h released with verdict %0d but no return matched it", port, desc,
                           verdict));
      end else if (age == 0) begin
        tb_error($sformatf("port %0d: %h released with a timeout while the age timer is off", port, desc));
      end else if (cycle < head_low + age - 2) begin
        tb_error($sformatf("port %0d: %h timed out at cycle %0d, %0d cycles after it could first be the head (limit %0d)",
                           port, desc, cycle, cycle - head_low, age));
      end
      timeout = 1;
    end

    if (timeout) begin
      timeouts_low[port]++;
      timeouts_high[port]++;
      timed_out_total[port]++;
      last_timeout_egress[port] = cycle;
    end
    rec_timed_out[record] = timeout;
    rec_h_low[record] = head_low;
    rec_done_low[record] = (rec_returned[record] && !timeout) ? rec_return_cycle[record] + 1
                                                                : head_low + ((age > 0) ? age : 1) - 1;
    rec_egressed[record] = 1;
    rec_egress[record] = cycle;
    rec_verdict[record] = verdict;

    if (rec_index[record] >= 0 && entry_record[port][rec_index[record]] == record) begin
      int index;
      index = rec_index[record];
      entry_alloc[port][index] = 0;
      entry_change[port][index] = cycle;
      if (entry_out[port][index]) begin
        quarantined[port]++;
        if (flush_open[port] || cycle <= flush_end[port] + 30) begin
          entry_unsure[port][index] = 1;
          quarantined_unsure[port]++;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // cycle by cycle

  always @(posedge clk) begin
    int cycle;
    cycle = tb_cycle;

    if (in_reset && !presetn) cold_edges++;

    // nothing moves while the core is held in reset
    if (in_reset && cycle >= reset_fall + 5) begin
      if (pb_in_ready != 0 || eng_ret_ready != 0 || eng_disp_valid != 0 || pb_out_valid != 0) begin
        tb_error($sformatf("in core reset: pb_in_ready=%h eng_ret_ready=%h eng_disp_valid=%h pb_out_valid=%h",
                           pb_in_ready, eng_ret_ready, eng_disp_valid, pb_out_valid));
      end
    end

    if (cycle >= trace_from && cycle <= trace_to) trace(cycle);

    if (active) begin
      for (int e = 0; e < engine_count; e++) begin
        if (eng_disp_valid[e]) on_word(e, eng_disp_data[64*e +: 64], cycle);
        peak_ring[e][cycle % HISTORY] = outstanding[e];
        settle_credit(e, eng_disp_valid[e]);
        if (eng_disp_credit[e]) on_credit(e);
      end
      record_levels(cycle);
      for (int p = 0; p < port_count; p++) begin
        if (pb_out_valid[p] && pb_out_ready[p]) begin
          on_egress(p, pb_out_desc[64*p +: 64], pb_out_verdict[4*p +: 4], cycle);
        end
      end
      for (int e = 0; e < engine_count; e++) begin
        if (eng_ret_valid[e] && eng_ret_ready[e]) on_return(e, eng_ret_data[32*e +: 32], cycle);
      end
      for (int p = 0; p < port_count; p++) begin
        if (pb_in_valid[p] && pb_in_ready[p]) on_ingress(p, pb_in_desc[64*p +: 64], cycle);
      end
    end
  end

  function automatic void trace(int cycle);
    for (int p = 0; p < port_count; p++) begin
      if (pb_in_valid[p] && pb_in_ready[p]) $display("trace %0d in %0d %h", cycle, p, pb_in_desc[64*p +: 64]);
      if (pb_out_valid[p] && pb_out_ready[p]) begin
        $display("trace %0d out %0d %h verdict %0d", cycle, p, pb_out_desc[64*p +: 64], pb_out_verdict[4*p +: 4]);
      end
    end
    for (int e = 0; e < engine_count; e++) begin
      if (eng_disp_valid[e]) begin
        logic [63:0] word;
        word = eng_disp_data[64*e +: 64];
        $display("trace %0d word e%0d slice %0d index %0d gen %0d handle %h (outstanding %0d)", cycle, e,
                 word[63:61], word[60:53], word[52], word[51:32], outstanding[e]);
      end
      if (eng_disp_credit[e]) $display("trace %0d credit e%0d", cycle, e);
      if (eng_ret_valid[e] && eng_ret_ready[e]) begin
        logic [31:0] data;
        data = eng_ret_data[32*e +: 32];
        $display("trace %0d return e%0d slice %0d index %0d gen %0d verdict %0d", cycle, e, data[31:29],
                 data[28:21], data[20], data[3:0]);
      end
    end
    $display("trace %0d ready in %h ret %h", cycle, pb_in_ready, eng_ret_ready);
  endfunction

  // ---------------------------------------------------------------------------
  // register reads

  function automatic bit in_range(int value, int low, int high);
    if (high > 16'hFFFF) high = 16'hFFFF;
    if (low > 16'hFFFF) low = 16'hFFFF;
    return value >= low && value <= high;
  endfunction

  function automatic logic [31:0] field_mask(int param);
    case (param)
      P_AGE: return 32'h0000_FFFF;
      P_SPREAD: return 32'h0000_0007;
      P_PROMO_CHARGE: return 32'h0000_00FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void check_param(string name, int param, logic [31:0] value, int cycle);
    logic [31:0] mask;
    mask = field_mask(param);
    cfg_resolve(param, value, mask, cycle);
    if ((value & mask) != (cfg_shadow[param] & mask)) begin
      tb_error($sformatf("%s reads 0x%h, expected 0x%h", name, value & mask, cfg_shadow[param] & mask));
    end
  endfunction

  // Counters may move while a read crosses to the core, so their lower bounds are
  // taken when the read starts and their upper bounds when it ends.
  int snap_timeouts [PORTS];
  int snap_drops [PORTS];
  int snap_late [PORTS];
  int snap_refused [PORTS];
  int snap_credit_drops = 0;

  function automatic void read_begin();
    for (int p = 0; p < port_count; p++) begin
      snap_timeouts[p] = timeouts_low[p];
      snap_drops[p] = drops_low[p];
      snap_late[p] = late_low[p];
      snap_refused[p] = refused_low[p];
    end
    snap_credit_drops = credit_drops_low;
  endfunction

  // quiet: no traffic has moved for a while, so occupancy figures are exact

  function automatic void check_read(logic [11:0] address, logic [31:0] value, logic slave_error,
                                     int first, int last, bit quiet);
    bit mapped;
    mapped = 1;

    if (address == REG_ID) begin
      if (value != ID_VALUE) tb_error($sformatf("ID reads 0x%h", value));
    end else if (address == REG_CTRL) begin
      if (value != 0) tb_error($sformatf("CTRL reads 0x%h, expected 0", value));
    end else if (address == REG_EPOCH_PERIOD) check_param("EPOCH_PERIOD", P_EPOCH_PERIOD, value, last);
    else if (address == REG_THRESHOLD) check_param("THRESHOLD", P_THRESHOLD, value, last);
    else if (address == REG_AGE_LIMIT) check_param("AGE_LIMIT", P_AGE, value, last);
    else if (address == REG_SPREAD) check_param("SPREAD", P_SPREAD, value, last);
    else if (address == REG_PROMO_CHARGE) check_param("PROMO_CHARGE", P_PROMO_CHARGE, value, last);
    else if (address == REG_CREDIT_DROPS) begin
      if (!in_range(value[15:0], snap_credit_drops, credit_drops_high)) begin
        tb_error($sformatf("CREDIT_DROPS reads %0d, expected %0d to %0d", value[15:0], snap_credit_drops,
                           credit_drops_high));
      end
    end else if (address >= REG_ENG_CFG && address < REG_ENG_STAT && address[1:0] == 0) begin
      int engine;
      engine = (address - REG_ENG_CFG) / 4;
      check_param($sformatf("ENG_CFG[%0d] LIMIT", engine), P_LIMIT + engine, {24'h0, value[7:0]}, last);
      check_param($sformatf("ENG_CFG[%0d] WEIGHT", engine), P_WEIGHT + engine, {28'h0, value[11:8]}, last);
    end else if (address >= REG_ENG_STAT && address < 12'h0C0 && address[1:0] == 0) begin
      int engine;
      int low;
      int high;
      int weight_low;
      int weight_high;
      int deficit_low;
      int deficit_high;
      engine = (address - REG_ENG_STAT) / 4;
      low = level_min(engine, first, last);
      high = level_max(engine, first, last);
      if (high < 0) high = outstanding[engine];
      if (value[7:0] < low || value[7:0] > high + 1) begin
        tb_error($sformatf("ENG_STAT[%0d] OUTSTANDING reads %0d, our count was %0d to %0d", engine, value[7:0],
                           low, high));
      end
      weight_low = cfg_min(P_WEIGHT + engine, first - 8, last);
      weight_high = cfg_max(P_WEIGHT + engine, first - 8, last);
      deficit_low = low * weight_low;
      deficit_high = (high + 1) * weight_high + (promotion_possible ? 255 : 0);
      if (value[20:8] < deficit_low || value[20:8] > deficit_high) begin
        tb_error($sformatf("ENG_STAT[%0d] DEFICIT reads %0d, expected %0d to %0d", engine, value[20:8],
                           deficit_low, deficit_high));
      end
    end else if (address >= REG_SLICE && address < 12'h200 && (address & 12'h01F) <= SLICE_FLUSH
                 && address[1:0] == 0) begin
      int port;
      logic [11:0] offset;
      port = (address - REG_SLICE) / 32;
      offset = address & 12'h01F;
      case (offset)
        SLICE_COUNT0: begin
          if (!in_range(value[31:16], snap_timeouts[port], timeouts_high[port])) begin
            tb_error($sformatf("slice %0d TIMEOUTS reads %0d, expected %0d to %0d", port, value[31:16],
                               snap_timeouts[port], timeouts_high[port]));
          end
          if (!in_range(value[15:0], snap_drops[port], drops_high[port])) begin
            tb_error($sformatf("slice %0d RETURN_DROPS reads %0d, expected %0d to %0d", port, value[15:0],
                               snap_drops[port], drops_high[port]));
          end
        end
        SLICE_COUNT1: begin
          if (!in_range(value[31:16], snap_late[port], late_high[port])) begin
            tb_error($sformatf("slice %0d LATE_RETURNS reads %0d, expected %0d to %0d", port, value[31:16],
                               snap_late[port], late_high[port]));
          end
          if (refused_known[port]) begin
            if (!in_range(value[15:0], snap_refused[port], refused_high[port])) begin
              tb_error($sformatf("slice %0d PROMO_REFUSED reads %0d, expected %0d to %0d", port, value[15:0],
                                 snap_refused[port], refused_high[port]));
            end
          end else if (!refusal_possible[port] && value[15:0] != 0) begin
            tb_error($sformatf("slice %0d PROMO_REFUSED reads %0d though no flow reached the threshold", port,
                               value[15:0]));
          end
        end
        SLICE_BADTAG: begin
          if (value[30:28] != 0) tb_error($sformatf("slice %0d BADTAG reads 0x%h", port, value));
          if (!badtag_unsure[port] && drops_high[port] == snap_drops[port]) begin
            if (badtag_tag[port].size() == 0) begin
              if (value[31]) tb_error($sformatf("slice %0d BADTAG valid (0x%h) with no dropped return", port, value));
            end else begin
              bit listed;
              int last_drop;
              last_drop = badtag_cycle[port][badtag_cycle[port].size() - 1];
              listed = 0;
              foreach (badtag_tag[port][i]) begin
                if (badtag_cycle[port][i] >= last_drop - 40 && badtag_tag[port][i] == value[27:0]) listed = 1;
              end
              if (!value[31] || !listed) begin
                tb_error($sformatf("slice %0d BADTAG reads 0x%h, last dropped tag 0x%h", port, value,
                                   badtag_tag[port][badtag_tag[port].size() - 1]));
              end
            end
          end
        end
        SLICE_STATE: begin
          if (value[31:24] != 0) tb_error($sformatf("slice %0d SLICE_STATE reads 0x%h, bits 31:24 set", port, value));
          if (quiet) begin
            if (value[17:9] > quarantined[port] || value[17:9] < quarantined[port] - quarantined_unsure[port]) begin
              tb_error($sformatf("slice %0d quarantined count reads %0d, expected %0d to %0d", port, value[17:9],
                                 quarantined[port] - quarantined_unsure[port], quarantined[port]));
            end
            if (value[8:0] != pending[port].size()) begin
              tb_error($sformatf("slice %0d reorder occupancy reads %0d, expected %0d", port, value[8:0],
                                 pending[port].size()));
            end
          end
          if (table_expected[port] >= 0 && value[23:18] != table_expected[port]) begin
            tb_error($sformatf("slice %0d table occupancy reads %0d, expected %0d", port, value[23:18],
                               table_expected[port]));
          end
        end
        default: begin
          if (value != 0) tb_error($sformatf("slice %0d register 0x%03h reads 0x%h, expected 0", port, address, value));
        end
      endcase
    end else begin
      mapped = 0;
      if (value != 0) tb_error($sformatf("unmapped 0x%03h reads 0x%h", address, value));
    end

    if (slave_error != !mapped) begin
      tb_error($sformatf("read of 0x%03h: apb_pslverr=%0d", address, slave_error));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // queries for directed tests

  function automatic bit drained();
    for (int p = 0; p < port_count; p++) if (pending[p].size() > 0) return 0;
    return 1;
  endfunction

  function automatic int waiting(int port);
    return pending[port].size();
  endfunction

  function automatic int first_nondefault(int port, logic [23:0] flow_hash);
    longint key;
    key = flow_key(port, flow_hash);
    return flow_first_nondefault.exists(key) ? flow_first_nondefault[key] : -1;
  endfunction

  function automatic logic [15:0] engines_of(int port, logic [23:0] flow_hash);
    longint key;
    key = flow_key(port, flow_hash);
    return flow_engines.exists(key) ? flow_engines[key] : 16'h0;
  endfunction

  function automatic int crossing_cycle(int port, logic [23:0] flow_hash);
    longint key;
    key = flow_key(port, flow_hash);
    return flow_cross.exists(key) ? flow_cross[key] : -1;
  endfunction

  function automatic int record_of(int port, logic [19:0] handle);
    longint key;
    key = flow_key(port, {4'h0, handle});
    return handle_record.exists(key) ? handle_record[key] : -1;
  endfunction

  function automatic void expect_refused(int port, int low, int high);
    refused_known[port] = 1;
    refused_low[port] = low;
    refused_high[port] = high;
  endfunction

  function automatic void expect_table(int port, int count);
    table_expected[port] = count;
  endfunction

  // One pending flow per slice and a token every 64 cycles, so with k flows crossing
  // on a port each is in the table within k + 1 token periods. The SPREAD engines of
  // an entry are distinct, so two sub-flow classes cannot both stay on the default
  // engine. Epoch pulses are left out because the bench sketch is never cleared.
  function automatic void check_promotion_deadline(int from_cycle, string run_name);
    int spread;
    int crossing [PORTS];
    int late_classes [longint];
    bit late_moved [longint];
    int checked;
    bit pulsed;

    spread = effective_spread(cfg_shadow[P_SPREAD]);
    pulsed = 0;
    foreach (epoch_from[i]) if (epoch_to[i] >= from_cycle && epoch_to[i] >= epoch_from[i]) pulsed = 1;
    if (spread < 2 || pulsed || cfg_changes(P_THRESHOLD, from_cycle + 9, tb_cycle)) begin
      tb_note($sformatf("%s: promotion deadline not checked", run_name));
      return;
    end
    for (int p = 0; p < port_count; p++) crossing[p] = 0;
    foreach (flow_cross[key]) if (flow_cross[key] >= from_cycle) crossing[key >> 24]++;

    for (int r = 0; r < record_count; r++) begin
      longint key;
      int port;
      int bound;
      key = flow_key(rec_port[r], desc_hash(rec_desc[r]));
      port = rec_port[r];
      if (!flow_cross.exists(key) || flow_cross[key] < from_cycle || crossing[port] >= 8) continue;
      if (!rec_seen[r]) continue;
      bound = 64 * (crossing[port] + 1) + 160;
      if (rec_accept[r] < flow_cross[key] + bound) continue;
      if (!late_classes.exists(key)) begin
        late_classes[key] = 0;
        late_moved[key] = 0;
      end
      late_classes[key] |= 1 << (desc_subflow(rec_desc[r]) % spread);
      if (rec_engine[r] != default_engine(desc_hash(rec_desc[r]))) late_moved[key] = 1;
    end

    checked = 0;
    foreach (late_classes[key]) begin
      if ($countones(late_classes[key]) < 2) continue;
      checked++;
      if (!late_moved[key]) begin
        tb_error($sformatf("%s: port %0d flow %h reached the threshold at cycle %0d and was not promoted within %0d cycles",
                           run_name, key >> 24, 24'(key), flow_cross[key], 64 * (crossing[key >> 24] + 1) + 160));
      end
    end
    tb_note($sformatf("%s: promotion deadline checked for %0d flows", run_name, checked));
  endfunction

  function automatic void report_latency();
    string text;
    $display("dispatch latency: %0d uncontended descriptors, longest %0d cycles", uncontended_count,
             uncontended_max);
    text = "";
    for (int i = 0; i < histogram_size; i++) begin
      if (latency_histogram[i] > 0) text = {text, $sformatf(" %0d%s:%0d", i, (i == 63) ? "+" : "", latency_histogram[i])};
    end
    $display("dispatch latency of %0d contended descriptors (cycles:count):%s", contended_count, text);
  endfunction

endmodule

