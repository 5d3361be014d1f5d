// ---------------------------------------------------------------------------
// neighbor_read_miter.sv
// SRAM wrapper against its read-flag mutant on one macro
// ---------------------------------------------------------------------------

module neighbor_read_miter (
  input logic        clk,
  input logic        read_enable,
  input logic [8:0]  read_address,
  input logic        write_enable,
  input logic [8:0]  write_address,
  input logic [31:0] write_data
);

  logic [31:0] reference_data;
  logic [31:0] mutant_data;

  cfe_sram_2p_512x32 u_reference (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (reference_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  cfe_sram_2p_512x32_mutant u_mutant (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (mutant_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // One macro behind both copies
  always_comb begin
    assume (u_reference.u_macro.read_word == u_mutant.u_macro.read_word);
    assume (u_reference.u_macro.output_word == u_mutant.u_macro.output_word);
  end

  // The read data are compared from the cycle after the first read on.
  // Before it, both copies show power-up content of no memory word, which
  // the Selenga-CFE Specification, section 5.4, keeps from every output.
  logic [1:0] reads_done = 2'd0;

  always_ff @(posedge clk) begin
    if (reads_done == 2'd0 && read_enable) begin
      reads_done <= 2'd1;
    end else if (reads_done == 2'd1) begin
      reads_done <= 2'd2;
    end
  end

  always_comb begin
    if (reads_done == 2'd2) begin
      assert (reference_data == mutant_data);
    end
  end

endmodule
