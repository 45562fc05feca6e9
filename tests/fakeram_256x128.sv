// ---------------------------------------------------------------------------
// fakeram_256x128.sv  Sample buffer SRAM with unknown start contents
// ---------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  initial begin
    for (int word = 0; word < 256; word++)
      memory[word] = 'x;
    rd_out = 'x;
  end

  // Registered read of the old word, whole-word write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
