// APB3 slave on pclk with a four-phase request and acknowledge into the core clock domain.
module acc_apb_bridge (
  // APB SIDE
  input  logic pclk,
  input  logic presetn,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // CORE SIDE
  input  logic clk,
  input  logic test_mode,
  input  logic core_in_reset,
  output logic acc_valid,
  output logic acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic acc_error
);

  // RESETS
  logic apb_rst_n;
  logic core_sync_rst_n;
  logic [1:0] core_rst_pipe;
  logic core_rst_n;

  acc_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  acc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (core_sync_rst_n)
  );

  // Two more flops turn the synchronized reset into a plain synchronous one, so its assertion
  // also lands on a clock edge and cannot cut an access strobe short. Nothing else on clk is
  // cleared by the synchronizer's output, since a flop cleared between edges would be sampled by
  // flops that are reset only later.
  always_ff @(posedge clk) begin
    core_rst_pipe <= {core_rst_pipe[0], core_sync_rst_n};
  end

  assign core_rst_n = core_rst_pipe[1];

  // APB SIDE
  localparam logic [1:0] APB_IDLE = 2'd0;
  localparam logic [1:0] APB_WAIT = 2'd1;
  localparam logic [1:0] APB_DONE = 2'd2;

  logic [1:0] apb_state;
  logic request;
  logic ack_seen;
  logic start;
  logic apb_live;

  logic held_write;                            // held while the handshake runs, no reset
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  logic [1:0] core_state;
  logic request_seen;
  logic acknowledge;
  logic core_error;                            // held with the read data, no reset
  logic [31:0] core_rdata;

  assign start = apb_live && (apb_state == APB_IDLE) && psel && penable && !ack_seen;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_live <= 1'b0;
      apb_state <= APB_IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      apb_live <= 1'b1;
      pready <= 1'b0;
      pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            request <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (ack_seen) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= core_error;
            prdata <= core_rdata;
            apb_state <= APB_DONE;
          end
        end
        default: begin
          if (!ack_seen) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // The held request loads only at the start of a handshake and never in reset, so the core
  // side sees either the old access or the new one, never a mix.
  always_ff @(posedge pclk) begin
    if (start) begin
      held_write <= pwrite;
      held_addr <= paddr;
      held_wdata <= pwdata;
    end
  end

  acc_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  // CORE SIDE
  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_ACCESS = 2'd1;
  localparam logic [1:0] CORE_READ = 2'd2;
  localparam logic [1:0] CORE_ACK = 2'd3;


  // The request synchronizer has no reset: the APB half's reset clears request at its source,
  // and the synchronizer carries that to the core half on clk edges like any other change.
  acc_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          core_state <= CORE_READ;
        end
        CORE_READ: begin
          acknowledge <= 1'b1;
          core_state <= CORE_ACK;
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Accesses made while the core is in reset end with an error and touch nothing. The read data
  // is registered in the core a cycle after the access, so it is taken here one state later.
  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS) begin
      core_error <= core_in_reset | acc_error;
    end
    if (core_state == CORE_READ) begin
      core_rdata <= core_error ? 32'd0 : acc_rdata;
    end
  end

  assign acc_valid = (core_state == CORE_ACCESS) && !core_in_reset;
  assign acc_write = held_write;
  assign acc_addr = held_addr;
  assign acc_wdata = held_wdata;

endmodule
