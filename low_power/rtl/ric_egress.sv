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
  output logic        tout_sos,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam int DEPTH = 12;

  logic [34:0] result;

  assign result = {res_sos, res_line, res_class, res_i, res_q};

  // FIFO
  logic [DEPTH-1:0][34:0] entry;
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

  // gates open for scan and test
  logic gate_open;

  assign gate_open = scan_en | test_mode;

  // The entry at write_ptr is written by every result, also one that goes straight, so that the
  // write enable does not wait for tout_ready. Only a push advances write_ptr.
  // Entries 1 to 11 load only while the output is stalled, so they share one gate, which stays
  // closed while results pass straight through.
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_gate_enable;
  logic             first_entry_load;
  logic             other_entry_load;
  logic             first_entry_clk;
  logic             other_entry_clk;

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry_load
    assign entry_load[k] = res_valid & (write_ptr == 4'(k));
  end

  assign first_entry_load = entry_load[0];
  assign other_entry_load = |entry_load[DEPTH-1:1];
  assign entry_gate_enable = {{(DEPTH - 1){other_entry_load}}, first_entry_load};

  ric_clock_gate u_gate_first_entry (
    .clk     (clk),
    .enable  (first_entry_load),
    .scan_en (gate_open),
    .gclk    (first_entry_clk)
  );

  ric_clock_gate u_gate_other_entries (
    .clk     (clk),
    .enable  (other_entry_load),
    .scan_en (gate_open),
    .gclk    (other_entry_clk)
  );

  // Each entry is a register of its own, so that no tool reads the FIFO as a memory with a write
  // port on each gated clock.
  logic [DEPTH-1:0] entry_clk;

  assign entry_clk = {{(DEPTH - 1){other_entry_clk}}, first_entry_clk};

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic [34:0] value;

    always_ff @(posedge entry_clk[k]) begin
      if (entry_load[k]) begin
        value <= result;
      end
    end

    assign entry[k] = value;
  end

  // FIFO pointers and count
  // The count and the credits below make issue_ok, which enables the lanes' kernel reads. They are
  // cleared by run, not by the asynchronous reset, and the pointers with the count. The pointer
  // gate opens while run is low.
  logic pointer_load;
  logic pointer_clk;

  assign pointer_load = push | pop | ~run;

  ric_clock_gate u_gate_pointer (
    .clk     (clk),
    .enable  (pointer_load),
    .scan_en (gate_open),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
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

  // The output register also reloads from the FIFO head after a stall, when no result arrives,
  // so its gate opens on a pop as well as on a straight result.
  logic output_load;
  logic output_clk;

  assign output_load = pop | straight;

  ric_clock_gate u_gate_output (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (gate_open),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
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

  // gated groups hold whenever their gate is closed
  // Each check compares the value that the ungated register would load with the value it holds,
  // so that it fails if a gate's enable misses a load.
  logic [34:0] output_value;
  logic [34:0] output_next;
  logic [3:0]  write_ptr_next;
  logic [3:0]  read_ptr_next;
  logic [3:0]  count_next;

  assign output_value = {tout_sos, tout_line, tout_class, tout_i, tout_q};
  assign output_next = pop ? head : (straight ? result : output_value);

  always_comb begin
    write_ptr_next = write_ptr;
    read_ptr_next = read_ptr;
    count_next = count;
    if (!run) begin
      write_ptr_next = 4'd0;
      read_ptr_next = 4'd0;
      count_next = 4'd0;
    end else begin
      if (push) begin
        write_ptr_next = (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr_next = (read_ptr == 4'(DEPTH - 1)) ? 4'd0 : read_ptr + 4'd1;
      end
      if (push & ~pop) begin
        count_next = count + 4'd1;
      end else if (pop & ~push) begin
        count_next = count - 4'd1;
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry_check
    logic [34:0] entry_next;

    assign entry_next = (res_valid && write_ptr == 4'(k)) ? result : entry[k];

    entry_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !entry_gate_enable[k] && !gate_open |-> entry_next === entry[k]);
  end

  pointer_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pointer_load && !gate_open |-> write_ptr_next === write_ptr && read_ptr_next === read_ptr
      && count_next === count);

  output_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !output_load && !gate_open |-> output_next === output_value);

endmodule
