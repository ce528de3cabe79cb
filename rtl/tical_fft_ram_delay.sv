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
  // Rows are written and read in the even cycles. The write row trails the
  // read row by two, so a row is never read and written in the same cycle.
  logic [ROW_BITS-1:0] row;
  (* keep *) logic [1:0] odd_word;

  assign row = position[ROW_BITS:1];

  always_ff @(posedge clk) begin
    odd_word <= {2{position[0]}};
    ram_ren <= ~position[0];
    ram_wen <= ~position[0];
    ram_raddr <= 6'(ROW_BITS'(row + 1'b1));
    ram_waddr <= 6'(ROW_BITS'(row - 1'b1));
  end

  // WRITE PAIR
  logic [31:0] hold_new;
  logic [31:0] hold_old;

  always_ff @(posedge gclk) begin
    hold_new <= delay_in;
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
      out_next <= ram_rdata[63:32];
    end
    out_now <= odd_word[1] ? ram_rdata[31:0] : out_next;
  end

  assign delay_out = out_now;

endmodule
