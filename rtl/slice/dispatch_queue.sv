// Dispatch queue: a 12-entry FIFO of {engine, word} behind the output register that drives disp_* to the top.
// A word from S5 goes straight to the output register when the FIFO is empty and the register is free. The
// reorder buffer may remove the word in the output register when it times out before the top accepted it.
module dispatch_queue
  import dispatcher_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,

  input  logic        in_valid,
  input  logic [3:0]  in_engine,
  input  logic [60:0] in_word,

  output logic        disp_valid,
  output logic [3:0]  disp_engine,
  output logic [63:0] disp_data,
  input  logic        disp_ready,

  input  logic        remove,
  output logic        load
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [3:0]  fifo_engine [DEPTH];
  logic [60:0] fifo_word [DEPTH];
  logic [3:0]  read_ptr;
  logic [3:0]  write_ptr;
  logic [3:0]  count;
  logic        fifo_empty;
  logic        out_free;
  logic        push;
  logic        pop;

  assign fifo_empty = count == 4'd0;
  assign out_free = ~disp_valid | disp_ready;
  assign pop = out_free & ~fifo_empty;
  assign push = in_valid & ~(out_free & fifo_empty);
  assign load = out_free & (~fifo_empty | in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_ptr <= (read_ptr == 4'(DEPTH - 1)) ? 4'd0 : read_ptr + 4'd1;
      end
      if (push) begin
        write_ptr <= (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_ptr == 4'(i))) begin
        fifo_engine[i] <= in_engine;
        fifo_word[i] <= in_word;
      end
    end
  end

  // output register (a removed word leaves it empty for one cycle)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else if (out_free) begin
      disp_valid <= ~fifo_empty | in_valid;
    end else if (remove) begin
      disp_valid <= 1'b0;
    end
  end

  // The reorder buffer never removes a word that the top holds off, because a timed-out entry's
  // cancel frees the top's skid within two cycles and the next head times out 16 cycles later at the
  // earliest. Coverage excludes the branch above on this argument, so every run checks it here.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(remove && !out_free));
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      disp_data[63:61] <= slice_id;
      if (fifo_empty) begin
        disp_engine <= in_engine;
        disp_data[60:0] <= in_word;
      end else begin
        disp_engine <= fifo_engine[read_ptr];
        disp_data[60:0] <= fifo_word[read_ptr];
      end
    end
  end

endmodule
