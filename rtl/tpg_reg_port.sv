// -----------------------------------------------------------------------------
// tpg_reg_port.sv
// Slow-control register port and status
// -----------------------------------------------------------------------------

module tpg_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // PLL lock, asynchronous
  input  logic        pll_lock,

  // Held request for the ref and core domains
  output logic        request_write,
  output logic [12:0] request_addr,
  output logic [31:0] request_wdata,

  // Ref domain crossing
  output logic        ref_req,
  input  logic        ref_ack,
  input  logic [31:0] ref_rdata,
  input  logic        ref_rst_n,

  // Core domain crossing
  output logic        core_req,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_rst_n
);

  import tpg_pkg::*;

  logic [1:0]  settled;

  logic        ref_acknowledged;
  logic        ref_in_reset;
  logic        core_acknowledged;
  logic        core_in_reset;

  logic        lock_synced;
  logic        lock_previous;
  logic        lock_lost;
  logic        refused_sticky;

  logic [3:0]  target;
  logic [11:0] offset;
  logic        to_sc;
  logic        to_ref;
  logic        to_core;
  logic        access;

  logic        launch_ref;
  logic        launch_core;
  logic        refuse_at_once;
  logic        local_done;
  logic        ref_done;
  logic        core_done;
  logic        ref_refused;
  logic        core_refused;
  logic        refused;
  logic        complete;
  logic        release_ack;

  logic        status_write;
  logic [31:0] status_value;
  logic [31:0] local_value;
  logic [31:0] read_value;

  logic        hold_clk;

  // Target decode
  assign target  = reg_addr[15:12];
  assign offset  = reg_addr[11:0];
  assign to_sc   = target == TARGET_SC;
  assign to_ref  = target == TARGET_REF;
  assign to_core = (target == TARGET_CORE) | (target == TARGET_PARTITION);

  // Access sequencing
  // The lock and target-reset synchronizers need two edges after this
  // domain's reset to sample their inputs, so the port takes no access
  // before then. STATUS and the refusal test then never see reset values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 2'b00;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  // The port is idle when no acknowledge and no crossing request is up.
  assign access = settled[1] & reg_req & ~reg_ack & ~ref_req & ~core_req;

  assign launch_ref     = access & to_ref & ~ref_in_reset;
  assign launch_core    = access & to_core & ~core_in_reset;
  assign refuse_at_once = access & ((to_ref & ref_in_reset) | (to_core & core_in_reset));
  assign local_done     = access & ~to_ref & ~to_core;

  // An acknowledge seen in the same cycle as the reset wins, because the
  // target has then carried out the access.
  assign ref_done     = ref_req & ref_acknowledged;
  assign core_done    = core_req & core_acknowledged;
  assign ref_refused  = ref_req & ~ref_acknowledged & ref_in_reset;
  assign core_refused = core_req & ~core_acknowledged & core_in_reset;

  assign refused  = refuse_at_once | ref_refused | core_refused;
  assign complete = local_done | ref_done | core_done | refused;

  // The acknowledge falls only once the crossing has returned to zero, so the
  // next access never meets a stale acknowledge.
  assign release_ack = reg_ack & ~reg_req & ~ref_acknowledged & ~core_acknowledged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= complete | (reg_ack & ~release_ack);
    end
  end

  // Crossings
  tpg_handshake_tx u_ref_tx (
    .clk             (clk),
    .rst_n           (rst_n),
    .launch          (launch_ref),
    .withdraw        (ref_done | ref_refused),
    .request         (ref_req),
    .acknowledge     (ref_ack),
    .target_rst_n    (ref_rst_n),
    .acknowledged    (ref_acknowledged),
    .target_in_reset (ref_in_reset)
  );

  tpg_handshake_tx u_core_tx (
    .clk             (clk),
    .rst_n           (rst_n),
    .launch          (launch_core),
    .withdraw        (core_done | core_refused),
    .request         (core_req),
    .acknowledge     (core_ack),
    .target_rst_n    (core_rst_n),
    .acknowledged    (core_acknowledged),
    .target_in_reset (core_in_reset)
  );

  // Held request
  tpg_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (launch_ref | launch_core),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr[12:0];
    request_wdata <= reg_wdata;
  end

  // PLL lock
  tpg_sync #(
    .RESET_VALUE (1'b0)
  ) u_lock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pll_lock),
    .q     (lock_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_previous <= 1'b0;
    end else begin
      lock_previous <= lock_synced;
    end
  end

  // STATUS sticky bits
  assign status_write = local_done & to_sc & reg_write & (offset == REG_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_lost      <= 1'b0;
      refused_sticky <= 1'b0;
    end else begin
      lock_lost      <= (lock_previous & ~lock_synced) | (lock_lost & ~(status_write & reg_wdata[8]));
      refused_sticky <= refused | (refused_sticky & ~(status_write & reg_wdata[9]));
    end
  end

  // Local registers
  assign status_value = {22'd0, refused_sticky, lock_lost, 5'd0, ref_in_reset, core_in_reset, lock_synced};

  assign local_value = !to_sc                 ? 32'd0 :
                       (offset == REG_ID)     ? CHIP_ID :
                       (offset == REG_STATUS) ? status_value :
                                                32'd0;

  // Read data
  // A refused access leaves every term low and returns 0.
  assign read_value = ({32{local_done}} & local_value)
                    | ({32{ref_done}} & ref_rdata)
                    | ({32{core_done}} & core_rdata);

  // reg_rdata stays off the clock gate, so its reset value applies even when
  // the reset is already low as simulation starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (complete) begin
      reg_rdata <= read_value;
    end
  end

endmodule
