// FFT SRAM delay ring

module fft_ring #(
  parameter int DEPTH  = 512,
  parameter int ADDR_W = 9
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              scan_en,
  input  logic [29:0]       delay_in,
  output logic [29:0]       delay_out,
  output logic              ram_write_en,
  output logic [ADDR_W-1:0] ram_write_addr,
  output logic [31:0]       ram_write_data,
  output logic              ram_read_en,
  output logic [ADDR_W-1:0] ram_read_addr,
  input  logic [31:0]       ram_read_data
);

  // The capture register is one word of the delay, so the ring holds DEPTH - 1.
  localparam int LENGTH = DEPTH - 1;
  localparam logic [ADDR_W-1:0] LAST = ADDR_W'(LENGTH - 1);

  logic gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // step the free-running pointer
  logic [ADDR_W-1:0] pointer;
  logic [ADDR_W-1:0] next_pointer;

  assign next_pointer = (pointer == LAST) ? '0 : pointer + 1'b1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= next_pointer;
    end
  end

  // write at the pointer, read the word after it
  assign ram_write_en = advance;
  assign ram_write_addr = pointer;
  assign ram_write_data = {2'b00, delay_in};
  assign ram_read_en = advance;
  assign ram_read_addr = next_pointer;

  // Words read before the pointer's first pass hold unknown flags, so the
  // flags are masked until the read address has been written once.
  logic filled;
  logic captured_filled;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 1'b0;
      captured_filled <= 1'b0;
    end else begin
      filled <= filled | (pointer == LAST);
      captured_filled <= filled;
    end
  end

  // capture the read data at the pins, on the gated clock to keep logic off the path
  logic [1:0]  captured_flags;
  logic [27:0] captured_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_flags <= 2'b00;
    end else begin
      captured_flags <= ram_read_data[29:28];
    end
  end

  always_ff @(posedge gated_clk) begin
    captured_data <= ram_read_data[27:0];
  end

  assign delay_out = {captured_flags & {2{captured_filled}}, captured_data};

endmodule
