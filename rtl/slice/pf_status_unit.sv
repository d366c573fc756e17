// ----------------------------------------------------------------------
// pf_status_unit.sv    Error and stray pulses to the register block
// ----------------------------------------------------------------------

module pf_status_unit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ce_event,
  input  logic       ue_event,
  input  logic [1:0] stray_events,
  output logic       status_ce,
  output logic       status_ue,
  output logic       status_stray
);

  // Two strays in one cycle leave as two pulses
  logic [3:0] stray_pending;
  logic [4:0] stray_total;

  assign stray_total = {1'b0, stray_pending} + {3'd0, stray_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ce <= 1'b0;
      status_ue <= 1'b0;
      status_stray <= 1'b0;
      stray_pending <= 4'd0;
    end else begin
      status_ce <= ce_event;
      status_ue <= ue_event;
      status_stray <= (stray_total != 5'd0);
      if (stray_total == 5'd0) begin
        stray_pending <= 4'd0;
      end else if (stray_total > 5'd16) begin
        stray_pending <= 4'd15;
      end else begin
        stray_pending <= 4'(stray_total - 5'd1);
      end
    end
  end

endmodule
