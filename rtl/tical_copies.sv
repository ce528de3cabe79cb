// Registered copies of one control bit, each kept as its own flop.
module tical_copies #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              d,
  output logic [COPIES-1:0] q
);

  // Yosys merges equal flops unless the flop cell itself carries keep, and
  // only an attribute on the always_ff reaches the cell.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic copy_q;

    (* keep *) always_ff @(posedge clk) begin
      copy_q <= d;
    end

    assign q[copy] = copy_q;
  end

endmodule
