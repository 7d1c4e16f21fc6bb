module gating_case (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       enable,
  input  logic       test_enable,
  input  logic [7:0] data,
  output logic [7:0] enabled_q,
  output logic [3:0] gated_q,
  output logic [1:0] plain_q
);

  logic gated_clock;

  sg13g2_slgcp_1 gate (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    gated_q <= data[3:0];
  end

  always_ff @(posedge clock) begin
    if (enable) begin
      enabled_q <= data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      plain_q <= '0;
    end else begin
      plain_q <= data[1:0];
    end
  end

endmodule
