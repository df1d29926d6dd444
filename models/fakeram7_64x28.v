// Simulation model of fakeram7_64x28

module fakeram7_64x28 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [27:0]  wd_in,
  output reg [27:0]  rd_out
);

  reg [27:0] mem [0:63];

  // Write whole words and read the old word on a write. Read data is
  // unknown after a cycle without an access.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule
