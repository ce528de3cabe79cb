// Registered copies of one control bit, each kept as its own flop.
module tical_regress_copies #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              d,
  output logic [COPIES-1:0] q
);

  // Yosys merges equal flops unless the flop cell itself carries keep.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic bit_copy;

    (* keep *) always_ff @(posedge clk) begin
      bit_copy <= d;
    end

    assign q[copy] = bit_copy;
  end

endmodule
