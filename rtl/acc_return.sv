// Bank returns steered to the four reader port output registers.
module acc_return (
  input  logic clk,
  input  logic rst_n,

  // BANK OUTPUTS
  input  logic [acc_pkg::BANKS-1:0] bank_valid,
  input  logic [acc_pkg::BANKS-1:0][1:0] bank_port,
  input  logic [acc_pkg::BANKS-1:0][127:0] bank_data,
  input  logic [acc_pkg::BANKS-1:0] bank_error,

  // PORT OUTPUTS
  output logic [acc_pkg::PORTS-1:0] rsp_valid,
  output logic [acc_pkg::PORTS-1:0][127:0] rsp_data,
  output logic [acc_pkg::PORTS-1:0] rsp_error
);

  localparam int BANKS = acc_pkg::BANKS;
  localparam int PORTS = acc_pkg::PORTS;

  logic [PORTS-1:0][BANKS-1:0] select;
  logic [PORTS-1:0] valid_next;
  logic [PORTS-1:0][127:0] data_next;
  logic [PORTS-1:0] error_next;

  // Fixed read latency leaves at most one bank returning to a port in a cycle, so an AND-OR
  // merge serves as the multiplexer.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      assign select[p][k] = bank_valid[k] && (bank_port[k] == 2'(p));
    end

    always_comb begin
      data_next[p] = '0;
      for (int k = 0; k < BANKS; k++) begin
        data_next[p] = data_next[p] | (bank_data[k] & {128{select[p][k]}});
      end
    end

    assign valid_next[p] = |select[p];
    assign error_next[p] = |(select[p] & bank_error);
  end

  // PORT OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      rsp_error <= '0;
    end else begin
      rsp_valid <= valid_next;
      rsp_error <= error_next;
    end
    rsp_data <= data_next;
  end

  // INVARIANTS
`ifndef SYNTHESIS
  // The checks start with the first reset, since registers without one power up anywhere.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checking && rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        assert ((select[p] & (select[p] - 1'b1)) == '0) else $error("acc_return: two banks return to port %0d", p);
      end
    end
  end
`endif

endmodule
