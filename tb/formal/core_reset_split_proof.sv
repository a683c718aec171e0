// Core reset split sample proof

module core_reset_split_proof #(
  parameter bit SCAN_MODE = 1'b0,
  parameter int CORE_HALF_MIN = 5,
  parameter int CORE_HALF_MAX = 5,
  parameter int HCLK_HALF_MIN = 11,
  parameter int HCLK_HALF_MAX = 13,
  parameter int CORE_RESET_EDGES = 4,
  parameter int HCLK_RESET_EDGES = 4,
  parameter int READY_CYCLES = 9,
  parameter bit CHECK_HANDSHAKE = 1'b1,
  parameter bit CHECK_READY = 1'b1
) (
  input logic        core_toggle,
  input logic        hclk_toggle,
  input logic        rst_core_n,
  input logic        hresetn,
  input logic        ahb_sel,
  input logic [11:0] ahb_addr,
  input logic [1:0]  ahb_trans,
  input logic        ahb_write,
  input logic [2:0]  ahb_size,
  input logic        ahb_ready,
  input logic [31:0] ahb_wdata,
  input logic        core_error
);

  logic       clk_core = 1'b0;
  logic       hclk = 1'b0;
  logic [3:0] core_ticks = 4'd0;
  logic [3:0] hclk_ticks = 4'd0;
  logic       core_rise;
  logic       hclk_rise;
  logic       core_reset_seen = 1'b0;
  logic [2:0] core_reset_core_edges = 3'd0;
  logic [2:0] core_reset_hclk_edges = 3'd0;
  logic       hclk_reset_seen = 1'b0;
  logic [2:0] hclk_reset_core_edges = 3'd0;
  logic [2:0] hclk_reset_hclk_edges = 3'd0;

  logic       rst_n;
  logic       ahb_readyout;
  logic       ahb_resp;
  logic       bridge_request;
  logic       bridge_acknowledge = 1'b0;
  logic       bridge_error;
  logic       request;

  logic       request_prev = 1'b0;
  logic       acknowledge_prev = 1'b0;
  logic       request_refused = 1'b0;
  logic       refusing;
  logic       performing;
  logic [4:0] low_cycles = 5'd0;

  // Clocks, each half period free between its bounds, in steps of the global clock
  always @($global_clock) begin
    if (core_ticks + 4'd1 >= 4'(CORE_HALF_MIN) && (core_toggle || core_ticks + 4'd1 >= 4'(CORE_HALF_MAX))) begin
      clk_core <= !clk_core;
      core_ticks <= 4'd0;
    end else begin
      core_ticks <= core_ticks + 4'd1;
    end
    if (hclk_ticks + 4'd1 >= 4'(HCLK_HALF_MIN) && (hclk_toggle || hclk_ticks + 4'd1 >= 4'(HCLK_HALF_MAX))) begin
      hclk <= !hclk;
      hclk_ticks <= 4'd0;
    end else begin
      hclk_ticks <= hclk_ticks + 4'd1;
    end
  end

  assign core_rise = clk_core && core_ticks == 4'd0;
  assign hclk_rise = hclk && hclk_ticks == 4'd0;

  // Both resets are asserted at power-up
  initial assume (!rst_core_n && !hresetn);

  // Count the rising edges of each clock while each reset is low
  always @($global_clock) begin
    core_reset_seen <= !rst_core_n;
    hclk_reset_seen <= !hresetn;
    if (rst_core_n) begin
      core_reset_core_edges <= 3'd0;
      core_reset_hclk_edges <= 3'd0;
    end else begin
      if (core_rise && core_reset_core_edges != 3'd7)
        core_reset_core_edges <= core_reset_core_edges + 3'd1;
      if (hclk_rise && core_reset_hclk_edges != 3'd7)
        core_reset_hclk_edges <= core_reset_hclk_edges + 3'd1;
    end
    if (hresetn) begin
      hclk_reset_core_edges <= 3'd0;
      hclk_reset_hclk_edges <= 3'd0;
    end else begin
      if (core_rise && hclk_reset_core_edges != 3'd7)
        hclk_reset_core_edges <= hclk_reset_core_edges + 3'd1;
      if (hclk_rise && hclk_reset_hclk_edges != 3'd7)
        hclk_reset_hclk_edges <= hclk_reset_hclk_edges + 3'd1;
    end
  end

  // Release each reset only after the specified minimum length
  always @* begin
    if (core_reset_seen && rst_core_n)
      assume (core_reset_core_edges >= 3'(CORE_RESET_EDGES) && core_reset_hclk_edges >= 3'(CORE_RESET_EDGES));
    if (hclk_reset_seen && hresetn)
      assume (hclk_reset_core_edges >= 3'(HCLK_RESET_EDGES) && hclk_reset_hclk_edges >= 3'(HCLK_RESET_EDGES));
  end

  // Design: core reset, the slave and the core's side of the bridge. ahb_ready stays free, because
  // the slave takes an address phase only while its own ahb_readyout is high, so a fabric that
  // returns ahb_readyout as ahb_ready can only take fewer transfers, as ahb_sel low does.
  vce_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (SCAN_MODE),
    .q         (rst_n)
  );

  vce_ahb u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .rst_core_n         (rst_core_n),
    .scan_mode          (SCAN_MODE),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_ready          (ahb_ready),
    .ahb_wdata          (ahb_wdata),
    .ahb_rdata          (),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_irq            (),
    .bridge_request     (bridge_request),
    .bridge_address     (),
    .bridge_write       (),
    .bridge_wdata       (),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_rdata       (32'd0),
    .bridge_error       (bridge_error),
    .irq                (1'b0)
  );

  vce_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (bridge_request),
    .q     (request)
  );

  // Core side of the handshake: perform the access once when the synchronized request rises,
  // acknowledge it, and drop the acknowledge after the request falls
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      bridge_acknowledge <= 1'b0;
    else
      bridge_acknowledge <= request;
  end

  // Hold the response without reset, as the register file does
  always_ff @(posedge clk_core) begin
    if (request && !bridge_acknowledge)
      bridge_error <= core_error;
  end

  // Mark each bridge request refused once the slave answers ERROR while it is high or falling
  always @($global_clock) begin
    request_prev <= bridge_request;
    acknowledge_prev <= bridge_acknowledge;
    if (bridge_request && !request_prev)
      request_refused <= 1'b0;
    else if (refusing)
      request_refused <= 1'b1;
  end

  assign refusing = ahb_resp && (bridge_request || request_prev);
  assign performing = bridge_acknowledge && !acknowledge_prev;

  // Count the hclk cycles that ahb_readyout stays low
  always @($global_clock) begin
    if (ahb_readyout)
      low_cycles <= 5'd0;
    else if (hclk_rise && low_cycles != 5'd31)
      low_cycles <= low_cycles + 5'd1;
  end

  // Hold the request only in the data phase, drop it before the core leaves reset and perform
  // no refused access
  always @* begin
    if (CHECK_HANDSHAKE) begin
      assert (!(bridge_request && ahb_readyout));
      if (core_reset_seen && rst_core_n)
        assert (!bridge_request);
      if (performing)
        assert (!request_refused && !refusing);
    end
  end

  // End every data phase in time
  always @* begin
    if (CHECK_READY)
      assert (low_cycles <= 5'(READY_CYCLES));
  end

  // Reach an access waiting for the core when rst_core_n falls
  always @* begin
    cover (!core_reset_seen && !rst_core_n && bridge_request);
  end

endmodule
