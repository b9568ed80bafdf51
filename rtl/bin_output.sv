// Bin FIFO and output port

module bin_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [15:0] in_value,
  input  logic [8:0]  in_bin,
  input  logic [15:0] in_tag,
  output logic [15:0] bin_value,
  output logic [8:0]  bin_index,
  output logic [15:0] bin_tag,
  output logic        bin_valid,
  input  logic        bin_ready,
  output logic [7:0]  advance
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 41;
  localparam logic [4:0] ADVANCE_LIMIT = 5'd12;
  localparam logic [4:0] FULL = 5'd16;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic [4:0] count_next;
  logic       advance_own;
  logic       push;
  logic       pop;
  logic       advance_next;

  assign push = in_valid && advance_own;
  assign pop  = bin_valid && bin_ready;

  // count after this cycle
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 5'd1;
    end else if (pop && !push) begin
      count_next = count - 5'd1;
    end
  end

  // Advance stays high while more than four entries are free.
  assign advance_next = count_next < ADVANCE_LIMIT;

  // pointers, count and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      bin_valid     <= 1'b0;
      advance_own   <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count       <= count_next;
      bin_valid   <= count_next != '0;
      advance_own <= advance_next;
    end
  end

  // one register per advance copy
  for (genvar copy = 0; copy < 8; copy++) begin : g_advance
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        advance[copy] <= 1'b1;
      end else begin
        advance[copy] <= advance_next;
      end
    end
  end

  // storage entries, each behind its own clock gate
  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] fields;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == entry),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= {in_value, in_bin, in_tag};
    end

    assign entries[entry] = fields;
  end

  // head of the FIFO
  assign {bin_value, bin_index, bin_tag} = entries[read_pointer];

  // The limit of twelve entries leaves four free, so a push never meets a full FIFO.
  assert property (@(posedge clk) disable iff (!rst_n) push |-> count < FULL);

endmodule
