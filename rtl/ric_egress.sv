// Egress: output register, a twelve-entry FIFO behind it, and the read credits.
// A result goes straight into the output register when the FIFO is empty and the register is free
// or being taken, and into the FIFO otherwise. A credit is taken at each tone's first issue and
// returned when the tone leaves, and issue_ok also waits for an empty FIFO and an unstalled output
// in the previous cycle, so reads made while tout_ready stays high always pass straight through.
module ric_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        res_valid,
  input  logic [14:0] res_i,
  input  logic [14:0] res_q,
  input  logic [1:0]  res_class,
  input  logic [1:0]  res_line,
  input  logic        res_sos,
  input  logic        issue_tone,
  output logic        issue_ok,
  output logic        empty,
  output logic        tout_valid,
  input  logic        tout_ready,
  output logic [14:0] tout_i,
  output logic [14:0] tout_q,
  output logic [1:0]  tout_class,
  output logic [1:0]  tout_line,
  output logic        tout_sos
);

  localparam int DEPTH = 12;

  logic [34:0] result;

  assign result = {res_sos, res_line, res_class, res_i, res_q};

  // FIFO
  logic [34:0] entry [DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [3:0]  count;
  logic        out_free;
  logic        straight;
  logic        push;
  logic        pop;

  assign out_free = ~tout_valid | tout_ready;
  assign straight = res_valid & (count == 4'd0) & out_free;
  assign push = res_valid & ~straight;
  assign pop = (count != 4'd0) & out_free;

  // The entry at write_ptr is written by every result, also one that goes straight, so that the
  // write enable does not wait for tout_ready. Only a push advances write_ptr.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (res_valid && write_ptr == 4'(i)) begin
        entry[i] <= result;
      end
    end
  end

  // The count and the credits below make issue_ok, which enables the lanes' kernel reads. They are
  // cleared by run, not by the asynchronous reset, and the pointers with the count.
  always_ff @(posedge clk) begin
    if (!run) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
      count     <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 4'(DEPTH - 1)) ? 4'd0 : read_ptr + 4'd1;
      end
      if (push & ~pop) begin
        count <= count + 4'd1;
      end else if (pop & ~push) begin
        count <= count - 4'd1;
      end
    end
  end

  // output register
  logic [34:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == 4'(i)) begin
        head = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {tout_sos, tout_line, tout_class, tout_i, tout_q} <= head;
    end else if (straight) begin
      {tout_sos, tout_line, tout_class, tout_i, tout_q} <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tout_valid <= 1'b0;
    end else begin
      tout_valid <= pop | straight | ~out_free;
    end
  end

  // credits
  logic [3:0] used;
  logic       leave;
  logic       stalled;

  assign leave = tout_valid & tout_ready;

  always_ff @(posedge clk) begin
    if (!run) begin
      used    <= 4'd0;
      stalled <= 1'b0;
    end else begin
      stalled <= tout_valid & ~tout_ready;
      if (issue_tone & ~leave) begin
        used <= used + 4'd1;
      end else if (leave & ~issue_tone) begin
        used <= used - 4'd1;
      end
    end
  end

  assign issue_ok = (used != 4'(DEPTH)) & (count == 4'd0) & ~stalled;
  assign empty = (used == 4'd0);

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> count != 4'(DEPTH) || pop);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue_tone |-> issue_ok);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    empty |-> count == 4'd0 && !tout_valid);

endmodule
