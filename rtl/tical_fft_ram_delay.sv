// Feedback delay line of an SDF butterfly in a delay RAM, two words a row.
module tical_fft_ram_delay #(
  parameter int LOG_DEPTH = 7
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic [LOG_DEPTH-1:0] position,  // butterfly input word of the next cycle
  input  logic [31:0] delay_in,
  output logic [31:0] delay_out,
  output logic        ram_ren,
  output logic [5:0]  ram_raddr,
  input  logic [63:0] ram_rdata,
  output logic        ram_wen,
  output logic [5:0]  ram_waddr,
  output logic [63:0] ram_wdata
);

  localparam int ROW_BITS = LOG_DEPTH - 1;

  // ADDRESSES
  // Rows are read in the even cycles and written in the odd ones, so a row
  // is never read and written in the same cycle.
  logic [ROW_BITS-1:0] row;
  (* keep *) logic [3:0] odd_word;

  assign row = position[ROW_BITS:1];

  always_ff @(posedge clk) begin
    odd_word <= {4{position[0]}};
    ram_ren <= ~position[0];
    ram_wen <= position[0];
    ram_raddr <= 6'(ROW_BITS'(row + 1'b1));
    ram_waddr <= 6'(ROW_BITS'(row - 1'b1));
  end

  // WRITE PAIR
  // The butterfly output is registered once beside the butterfly before it
  // travels to the RAM pins, and the write moves to the odd cycles with it.
  logic [31:0] hold_in;
  logic [31:0] hold_new;
  logic [31:0] hold_old;

  always_ff @(posedge gclk) begin
    hold_in <= delay_in;
    hold_new <= hold_in;
    hold_old <= hold_new;
  end

  assign ram_wdata = {hold_new, hold_old};

  // READ PAIR
  // The row is taken in the cycle after its read, so the RAM output is never
  // used after a cycle without a read.
  logic [31:0] out_now;
  logic [31:0] out_next;

  always_ff @(posedge gclk) begin
    if (odd_word[0]) begin
      out_next[15:0] <= ram_rdata[47:32];
    end
    if (odd_word[1]) begin
      out_next[31:16] <= ram_rdata[63:48];
    end
    out_now[15:0] <= odd_word[2] ? ram_rdata[15:0] : out_next[15:0];
    out_now[31:16] <= odd_word[3] ? ram_rdata[31:16] : out_next[31:16];
  end

  assign delay_out = out_now;

endmodule
