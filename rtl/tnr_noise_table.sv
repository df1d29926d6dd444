// Noise table copy

module tnr_noise_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane_read,
  input  logic [5:0]  lane_index,

  input  logic        nt_we,
  input  logic        nt_re,
  input  logic [5:0]  nt_index,
  input  logic [27:0] nt_wdata,

  output logic [27:0] rdata,
  output logic        nt_rvalid
);

  logic       nt_access;
  logic       ram_ce;
  logic [5:0] ram_addr;

  // Let a register access win over a lane read
  // Accesses are granted only while no block is in flight, so a lane never
  // loses a read in normal operation.
  assign nt_access = nt_we | nt_re;
  assign ram_ce    = nt_access | lane_read;
  assign ram_addr  = nt_access ? nt_index : lane_index;

  tnr_sram_64x28 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (nt_we),
    .addr  (ram_addr),
    .wdata (nt_wdata),
    .rdata (rdata)
  );

  // Flag read data one cycle after the access
  always_ff @(posedge clk) begin
    if (!rst_n)
      nt_rvalid <= 1'b0;
    else
      nt_rvalid <= nt_re & ~nt_we;
  end

endmodule
