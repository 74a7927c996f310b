// ----------------------------------------------------------------------------
// macro_observer.sv
// XOR observation flops on SRAM functional inputs
// ----------------------------------------------------------------------------

// Scan sees an SRAM macro as a black box, so the nets into its functional
// port end nowhere that a capture can read. Bit i of the observed word is
// folded into flop i mod OUTPUTS, and scan captures the flops like any other.
module macro_observer #(
  parameter int INPUTS  = 32,
  parameter int OUTPUTS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [INPUTS-1:0] observed
);

  // XOR chains, at least two bits each
  //
  // The chains are kit cells, because synthesis otherwise rebuilds the logic
  // in front of a macro pin for the observer alone, and a fault on the net
  // that reaches the pin then goes unseen.
  logic [OUTPUTS-1:0] fold;

  for (genvar tree = 0; tree < OUTPUTS; tree++) begin : chain

    localparam int LEAVES = (INPUTS - tree + OUTPUTS - 1) / OUTPUTS;

    logic [LEAVES-1:0] partial;

    assign partial[0] = observed[tree];

    for (genvar leaf = 1; leaf < LEAVES; leaf++) begin : link
      sg13g2_xor2_1 u_cell (
        .A (partial[leaf-1]),
        .B (observed[tree + leaf * OUTPUTS]),
        .X (partial[leaf])
      );
    end

    assign fold[tree] = partial[LEAVES-1];

  end

  // The flops have no reader, so synthesis is told to keep them
  (* keep *)
  logic [OUTPUTS-1:0] parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= '0;
    end
    else begin
      parity <= fold;
    end
  end

endmodule
