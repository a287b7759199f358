`timescale 1ns/1ps

module acc_xcheck_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ing_valid = 1'b0;
  logic [6:0] ing_batch = '0;
  logic [3:0] ing_pair = '0;
  logic [255:0] ing_data = '0;
  logic [3:0] rd_valid = '0;
  logic [6:0] rd_batch = '0;
  logic [4:0] rd_attr = '0;
  logic [2:0] rd_vertex = '0;
  logic free_valid = 1'b0;
  logic [6:0] free_batch = '0;
  logic [3:0] free_pair = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire ing_ready;
  wire [3:0] rd_ready;
  wire [3:0] rsp_valid;
  wire [3:0] rsp_error;
  wire [127:0] rsp_data0;
  wire [127:0] rsp_data1;
  wire [127:0] rsp_data2;
  wire [127:0] rsp_data3;
  wire free_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [36:0] scan_out;
  int errors = 0;
  int drop_errors = 0;
  int cycle = 0;
  bit checking = 1'b0;
  bit drop_checking = 1'b0;

  always #0.4715 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  acc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_batch(ing_batch),
    .ing_pair(ing_pair),
    .ing_data(ing_data),
    .rd0_req_valid(rd_valid[0]),
    .rd0_req_ready(rd_ready[0]),
    .rd0_req_batch(rd_batch),
    .rd0_req_attr(rd_attr),
    .rd0_req_vertex(rd_vertex),
    .rd0_rsp_valid(rsp_valid[0]),
    .rd0_rsp_data(rsp_data0),
    .rd0_rsp_error(rsp_error[0]),
    .rd1_req_valid(rd_valid[1]),
    .rd1_req_ready(rd_ready[1]),
    .rd1_req_batch(rd_batch),
    .rd1_req_attr(rd_attr),
    .rd1_req_vertex(rd_vertex),
    .rd1_rsp_valid(rsp_valid[1]),
    .rd1_rsp_data(rsp_data1),
    .rd1_rsp_error(rsp_error[1]),
    .rd2_req_valid(rd_valid[2]),
    .rd2_req_ready(rd_ready[2]),
    .rd2_req_batch(rd_batch),
    .rd2_req_attr(rd_attr),
    .rd2_req_vertex(rd_vertex),
    .rd2_rsp_valid(rsp_valid[2]),
    .rd2_rsp_data(rsp_data2),
    .rd2_rsp_error(rsp_error[2]),
    .rd3_req_valid(rd_valid[3]),
    .rd3_req_ready(rd_ready[3]),
    .rd3_req_batch(rd_batch),
    .rd3_req_attr(rd_attr),
    .rd3_req_vertex(rd_vertex),
    .rd3_rsp_valid(rsp_valid[3]),
    .rd3_rsp_data(rsp_data3),
    .rd3_rsp_error(rsp_error[3]),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_batch(free_batch),
    .free_pair(free_pair),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(37'd0),
    .scan_out(scan_out)
  );

  always @(posedge clk)
    cycle <= cycle + 1;

  // CONTROL OUTPUTS
  always @(negedge clk)
    if (checking && ^{ing_ready, rd_ready, rsp_valid, rsp_error, free_ready, apb_pready, apb_pslverr} === 1'bx) begin
      errors++;
      if (errors <= 10)
        $display("XCHECK cycle %0d: ing_ready %b rd_req_ready %b rsp_valid %b rsp_error %b free_ready %b pready %b pslverr %b",
                 cycle, ing_ready, rd_ready, rsp_valid, rsp_error, free_ready, apb_pready, apb_pslverr);
    end

  // DROPPED-RUN SIZES
  // The top's constraints hold the bits of every bank's rel_drop_count that are 0 in RUN_MAX at 0 by case analysis,
  // which rests on each size being 0 or RUN_MAX and never X or Z.
  localparam logic [2:0] DROP_SIZE = 3'(acc_pkg::RUN_MAX);
  wire [23:0] drop_count = {dut.u_bank7.rel_drop_count, dut.u_bank6.rel_drop_count, dut.u_bank5.rel_drop_count,
                           dut.u_bank4.rel_drop_count, dut.u_bank3.rel_drop_count, dut.u_bank2.rel_drop_count,
                           dut.u_bank1.rel_drop_count, dut.u_bank0.rel_drop_count};
  wire [7:0] drop_valid = {dut.u_bank7.rel_drop_valid, dut.u_bank6.rel_drop_valid, dut.u_bank5.rel_drop_valid,
                           dut.u_bank4.rel_drop_valid, dut.u_bank3.rel_drop_valid, dut.u_bank2.rel_drop_valid,
                           dut.u_bank1.rel_drop_valid, dut.u_bank0.rel_drop_valid};
  logic [7:0] dropped = '0;
  logic drop_wrong;

  always @(negedge clk)
    if (drop_checking) begin
      drop_wrong = 1'b0;
      for (int b = 0; b < 8; b++)
        if (drop_count[3 * b +: 3] !== 3'd0 && drop_count[3 * b +: 3] !== DROP_SIZE)
          drop_wrong = 1'b1;
      if (drop_wrong) begin
        drop_errors++;
        if (drop_errors <= 10)
          $display("XCHECK cycle %0d: rel_drop_count of banks 7 to 0 %b, each must be 000 or %b", cycle, drop_count,
                   DROP_SIZE);
      end
      for (int b = 0; b < 8; b++)
        if (drop_valid[b] === 1'b1)
          dropped[b] = 1'b1;
    end

  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (50) begin
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // RESET, THEN A LITTLE TRAFFIC
  initial begin
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    drop_checking = 1'b1;
    repeat (30) @(negedge clk);
    checking = 1'b1;

    for (int v = 0; v < 8; v++) begin
      ing_valid = 1'b1;
      ing_batch = 7'd9;
      ing_pair = 4'd2;
      ing_data = {8{v[3:0], 28'h0abc123}};
      @(negedge clk);
      while (ing_ready !== 1'b1)
        @(negedge clk);
    end
    ing_valid = 1'b0;
    repeat (120) @(negedge clk);

    // A SECOND CLAIM IN EVERY BANK
    // Each bank gets one slot and then the same slot again, whose claim is rejected and its reserved run dropped.
    for (int b = 0; b < 8; b++)
      for (int v = 0; v < 2 * acc_pkg::BATCH; v++) begin
        ing_valid = 1'b1;
        ing_batch = 7'(16 + b);
        ing_pair = 4'd5;
        ing_data = {8{v[3:0], 28'h5a5a123}};
        @(negedge clk);
        while (ing_ready !== 1'b1)
          @(negedge clk);
      end
    ing_valid = 1'b0;
    repeat (120) @(negedge clk);

    rd_valid = 4'b1111;
    rd_batch = 7'd9;
    rd_attr = 5'd5;
    for (int v = 0; v < 8; v++) begin
      rd_vertex = 3'(v);
      @(negedge clk);
    end
    rd_batch = 7'd10;
    @(negedge clk);
    rd_valid = 4'b0000;
    free_valid = 1'b1;
    free_batch = 7'd9;
    free_pair = 4'd2;
    @(negedge clk);
    free_valid = 1'b0;
    apb_read(12'h010);
    apb_read(12'h00c);
    repeat (60) @(negedge clk);

    if (errors == 0 && drop_errors == 0 && dropped == 8'hff) begin
      $display("XCHECK PASS");
      $finish;
    end
    if (errors != 0)
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    if (drop_errors != 0)
      $display("XCHECK FAIL: %0d cycles with a dropped-run size other than 0 or %0d", drop_errors, DROP_SIZE);
    if (dropped != 8'hff)
      $display("XCHECK FAIL: no dropped run in banks %b", ~dropped);
    $fatal(1);
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: timeout");
    $fatal(1);
  end

endmodule
