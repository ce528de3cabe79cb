// Pair LIFO of 64 words as a shift stack, top of stack in entry 0.
module tical_fft_lifo (
  input  logic        clk,
  input  logic        gclk,
  input  logic        push_next,    // push in the next cycle
  input  logic        pop_next,     // pop in the next cycle
  input  logic [31:0] data_in,
  output logic [31:0] data_top
);

  // Every entry has its own copy of the push and pop selects, which keeps
  // each select at 32 loads.
  (* keep *) logic [63:0] push;
  (* keep *) logic [62:0] pop;

  always_ff @(posedge clk) begin
    push <= {64{push_next}};
    pop <= {63{pop_next}};
  end

  logic [31:0] entry [64];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 64; i++) begin
      if (push[i]) begin
        entry[i] <= (i == 0) ? data_in : entry[(i + 63) % 64];
      end else if (i < 63 && pop[i % 63]) begin
        entry[i] <= entry[(i + 1) % 64];
      end
    end
  end

  assign data_top = entry[0];

endmodule
