// ---------------------------------------------------------------------------
// macro_read_port.sv
// Read port of the 512x32 two-port SRAM for proofs
// ---------------------------------------------------------------------------

// The word that a read returns is left free (read_word is undriven, so the
// proof takes any value in every cycle). The harness ties the words of the
// two copies together, so that both stand for one macro.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] read_word;
  logic [31:0] output_word;

  // Output register of port A, loaded only by a read
  always_ff @(posedge A_CLK) begin
`ifdef DROP_INPUT_RULE
    output_word <= read_word;
`else
    if (A_MEN && A_REN && !A_WEN) begin
      output_word <= read_word;
    end
`endif
  end

  assign A_DOUT = output_word;
  assign B_DOUT = '0;

endmodule
