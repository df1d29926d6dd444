
  // Unmutated rest_q, stepped by the same conditions
  logic [2:0] rest_ghost_q;
  logic       checked_q = 1'b0;

  always_ff @(posedge clk) begin
    checked_q <= checked_q || !rst_n;
    if (row_start) begin
      rest_ghost_q <= 3'd4;
    end else if (beat && beat_index == 3'd7) begin
      rest_ghost_q <= (rest_ghost_q >= 3'd2) ? rest_ghost_q - 3'd2 : rest_ghost_q + 3'd4;
    end
  end

  // The mutant's bit 1 differs in the odd cycles of a block row and equals the ghost at every beat,
  // where rest_q alone is read
  always @* begin
    if (checked_q && row_busy_q) assert (rest_q == (rest_ghost_q ^ {1'b0, cycle_q[0], 1'b0}));
    if (checked_q && beat) assert (rest_q == rest_ghost_q);
  end
