// Return crossbar from the sixteen engines to the eight slices
//
// Each engine return is registered at its port and then lands in a four-entry
// FIFO that stores the target slice one-hot beside the return. Every slice runs
// a round-robin arbiter over the entries offered to it and registers its grant,
// and the granted entry leaves its FIFO one cycle later, when its return is
// loaded into the slice's output register. While that pop is pending the FIFO
// offers its second entry, so an engine can still return one word a cycle and
// no entry is granted twice.
module return_xbar
  import dispatcher_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [ENGINES-1:0]               eng_ret_valid,
  input  logic [ENGINES-1:0][RET_W-1:0]    eng_ret_data,
  output logic [ENGINES-1:0]               eng_ret_ready,

  output logic [PORTS-1:0]                 ret_valid,
  output logic [PORTS-1:0][RET_W-1:0]      ret_data
);

  localparam int SLICE_W = $clog2(PORTS);
  localparam int DEPTH = 4;

  logic [ENGINES-1:0][PORTS-1:0] offer_target;
  logic [ENGINES-1:0][RET_W-1:0] head_return;
  logic [ENGINES-1:0]            head_granted;
  logic [ENGINES-1:0]            pop_pending_q;

  logic [PORTS-1:0][ENGINES-1:0] slice_request;
  logic [PORTS-1:0][ENGINES-1:0] engine_grant;
  logic [PORTS-1:0][ENGINES-1:0] engine_grant_q;
  logic [PORTS-1:0][RET_W-1:0]   slice_return;
  logic [PORTS-1:0]              slice_valid;

  // per-engine FIFO, entry 0 is the head
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    logic [DEPTH-1:0]                valid_q;
    logic [DEPTH-1:0][PORTS-1:0]     target_q;
    logic [DEPTH-1:0][RET_W-1:0]     return_q;
    logic                            ready_q;
    logic                            port_valid_q;
    logic [RET_W-1:0]                port_data_q;

    logic                            push;
    logic                            pop;
    logic [PORTS-1:0]                push_target;
    logic [DEPTH-1:0]                kept;
    logic [DEPTH-1:0]                load;
    logic [DEPTH-1:0]                valid_next;
    logic [DEPTH-1:0][PORTS-1:0]     target_next;

    // port register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid_q <= 1'b0;
      end else begin
        port_valid_q <= eng_ret_valid[e] & ready_q;
      end
    end

    always_ff @(posedge clk) begin
      port_data_q <= eng_ret_data[e];
    end

    assign push = port_valid_q;
    assign pop = pop_pending_q[e];
    assign push_target = PORTS'(1) << port_data_q[R_SLICE_LSB +: SLICE_W];

    // shift on a pop, then fill the first free entry
    always_comb begin
      logic full_below;
      for (int k = 0; k < DEPTH; k++) begin
        if (k == DEPTH - 1) begin
          kept[k] = valid_q[k] & ~pop;
          target_next[k] = pop ? '0 : target_q[k];
        end else begin
          kept[k] = pop ? valid_q[k + 1] : valid_q[k];
          target_next[k] = pop ? target_q[k + 1] : target_q[k];
        end
      end
      full_below = 1'b1;
      for (int k = 0; k < DEPTH; k++) begin
        load[k] = push & ~kept[k] & full_below;
        full_below = kept[k];
        valid_next[k] = kept[k] | load[k];
        if (load[k]) begin
          target_next[k] = push_target;
        end
      end
    end

    // The target of an empty entry is zero, so it doubles as the request.
    // The ready leaves room for the word in the port register as well, and it
    // counts one there whenever the ready was high, so that no port input
    // reaches the ready flop.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
        target_q <= '0;
        ready_q <= 1'b0;
      end else begin
        valid_q <= valid_next;
        target_q <= target_next;
        ready_q <= ready_q ? ~valid_next[DEPTH-2] : ~valid_next[DEPTH-1];
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        if (load[k]) begin
          return_q[k] <= port_data_q;
        end else if (pop && valid_q[k + 1]) begin
          return_q[k] <= return_q[k + 1];
        end
      end
      if (load[DEPTH-1]) begin
        return_q[DEPTH-1] <= port_data_q;
      end
    end

    assign eng_ret_ready[e] = ready_q;
    assign head_return[e] = return_q[0];

    // offer the entry behind a head that leaves in this cycle
    assign offer_target[e] = pop ? target_q[1] : target_q[0];
  end

  // per-slice request and arbiter
  for (genvar s = 0; s < PORTS; s++) begin : gen_slice
    for (genvar e = 0; e < ENGINES; e++) begin : gen_request
      assign slice_request[s][e] = offer_target[e][s];
    end

    rr_arbiter #(
      .N(ENGINES)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(slice_request[s]),
      .advance(1'b1),
      .grant  (engine_grant[s])
    );
  end

  // grant by engine
  always_comb begin
    head_granted = '0;
    for (int s = 0; s < PORTS; s++) begin
      head_granted = head_granted | engine_grant[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_grant_q <= '0;
      pop_pending_q <= '0;
    end else begin
      engine_grant_q <= engine_grant;
      pop_pending_q <= head_granted;
    end
  end

  // The granted entry is the head in the cycle after the grant.
  for (genvar s = 0; s < PORTS; s++) begin : gen_output
    assign slice_valid[s] = |engine_grant_q[s];

    always_comb begin
      logic [RET_W-1:0] value;
      value = '0;
      for (int e = 0; e < ENGINES; e++) begin
        value = value | ({RET_W{engine_grant_q[s][e]}} & head_return[e]);
      end
      slice_return[s] = value;
    end
  end

  // slice outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
    end else begin
      ret_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= slice_return;
  end

endmodule
