// ----------------------------------------------------------------------
// pf_slice_clear.sv    Array clearing after reset, then ports open
// ----------------------------------------------------------------------

module pf_slice_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clearing,
  output logic [7:0] clear_word,
  output logic       open,
  output logic       open_next
);

  // Zero words carry a zero check code, so clearing writes all zeros
  assign open_next = ~clearing | (clear_word == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_word <= 8'd0;
      open <= 1'b0;
    end else begin
      if (clearing) begin
        clear_word <= clear_word + 8'd1;
        if (clear_word == 8'd255) begin
          clearing <= 1'b0;
        end
      end
      open <= open_next;
    end
  end

endmodule
