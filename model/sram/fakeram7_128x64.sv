// ----------------------------------------------------------------------------
// fakeram7_128x64.sv  Behavioural model of the 128x64 SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // The macro powers up with arbitrary contents.
  initial begin
    for (int i = 0; i < 128; i++)
      memory[i] = {$urandom, $urandom};
  end

  // A write replaces the whole word. The read port shows X after a write or
  // an idle cycle, so that no user can lean on a held read value.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else if (ce_in) begin
      rd_out          <= memory[addr_in];
    end else begin
      rd_out          <= 'x;
    end
  end

endmodule
