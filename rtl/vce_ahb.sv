// AHB-Lite slave and bridge hclk side

module vce_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_core_n,
  input  logic        scan_mode,

  input  logic        ahb_sel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        ahb_irq,

  output logic        bridge_request,
  output logic [9:0]  bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error,
  input  logic        irq
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    HOLD,
    WAIT,
    ERROR
  } phase_t;

  phase_t phase;
  logic   core_released;
  logic   core_up;
  logic   acknowledge;
  logic   take;
  logic   refuse;

  // Core reset state, acknowledge and interrupt into hclk
  vce_reset_sync u_core_state (
    .clk       (hclk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .q         (core_released)
  );

  // Synchronize the reset state's asynchronous fall too, so that every decision below takes one
  // registered copy. The stages have no reset, so that hresetn alone keeps the core's state.
  vce_sync u_core_state_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_released),
    .q     (core_up)
  );

  vce_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bridge_acknowledge),
    .q     (acknowledge)
  );

  vce_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq),
    .q     (ahb_irq)
  );

  // Address phase
  assign take = ahb_readyout && ahb_sel && ahb_trans[1] && ahb_ready;
  assign refuse = (ahb_size != 3'b010) || !core_up;

  // Held address, control and write data carry no reset
  always_ff @(posedge hclk) begin
    if (take) begin
      bridge_address <= ahb_addr[11:2];
      bridge_write <= ahb_write;
    end
    if (phase == DATA) begin
      bridge_wdata <= ahb_wdata;
    end
  end

  // Data phase and the four-phase handshake
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase <= IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= 32'd0;
      bridge_request <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (take && refuse) begin
            phase <= ERROR;
            ahb_readyout <= 1'b0;
            ahb_resp <= 1'b1;
          end else if (take) begin
            phase <= DATA;
            ahb_readyout <= 1'b0;
            ahb_resp <= 1'b0;
          end else begin
            ahb_readyout <= 1'b1;
            ahb_resp <= 1'b0;
          end
        end

        DATA, HOLD: begin
          if (!core_up) begin
            phase <= ERROR;
            ahb_resp <= 1'b1;
          end else if (!acknowledge) begin
            phase <= WAIT;
            bridge_request <= 1'b1;
          end else begin
            phase <= HOLD;
          end
        end

        WAIT: begin
          if (!core_up) begin
            phase <= ERROR;
            ahb_resp <= 1'b1;
            bridge_request <= 1'b0;
          end else if (acknowledge) begin
            bridge_request <= 1'b0;
            ahb_rdata <= bridge_rdata;
            if (bridge_error) begin
              phase <= ERROR;
              ahb_resp <= 1'b1;
            end else begin
              phase <= IDLE;
              ahb_readyout <= 1'b1;
            end
          end
        end

        ERROR: begin
          phase <= IDLE;
          ahb_readyout <= 1'b1;
        end

        default: begin
          phase <= IDLE;
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b0;
        end
      endcase
    end
  end

endmodule
