// Register file and bridge core side

module vce_regs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bridge_request,
  input  logic [9:0]   bridge_address,
  input  logic         bridge_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  bridge_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         bridge_acknowledge,
  output logic [31:0]  bridge_rdata,
  output logic         bridge_error,

  input  logic [2:0]   state,
  input  logic         pilot_valid,
  input  logic         bist_ready,
  input  logic [9:0]   count,
  input  logic [1:0]   period,
  input  logic         pass_done,
  input  logic         abort,

  output logic         start,
  output logic         end_request,
  output logic         irq,
  output logic [9:0]   reports,
  output logic [11:0]  window_start,
  output logic [2:0]   window_log2d,
  output logic [175:0] seeds,
  output logic [79:0]  rows,
  output logic [255:0] recips
);

  localparam logic [9:0] CAP = 10'h000;
  localparam logic [9:0] CMD = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] IRQ_STATUS = 10'h003;
  localparam logic [9:0] IRQ_ENABLE = 10'h004;
  localparam logic [9:0] REPORTS = 10'h005;
  localparam logic [9:0] WINDOW = 10'h006;
  localparam logic [9:0] COUNT = 10'h007;
  localparam logic [5:0] SEED = 6'h04;
  localparam logic [5:0] ROW = 6'h05;
  localparam logic [5:0] RECIP = 6'h06;

  logic        request;
  logic        access;
  logic        idle;
  logic        datapath;
  logic        refused;
  logic        write;
  logic [31:0] read_value;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [3:0]  line;

  // Synchronize the request and take each access once
  vce_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_request),
    .q     (request)
  );

  assign access = request && !bridge_acknowledge;
  assign idle = state == 3'd0;
  assign line = bridge_address[3:0];
  assign datapath = (bridge_address == REPORTS) || (bridge_address == WINDOW) ||
                    (bridge_address[9:4] == SEED) || (bridge_address[9:4] == ROW) ||
                    (bridge_address[9:4] == RECIP);
  assign refused = bridge_write && datapath && !idle;
  assign write = access && bridge_write && !refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_acknowledge <= 1'b0;
    end else if (access) begin
      bridge_acknowledge <= 1'b1;
    end else if (!request) begin
      bridge_acknowledge <= 1'b0;
    end
  end

  // Hold the response for the hclk side, without reset
  always_ff @(posedge clk) begin
    if (access) begin
      bridge_rdata <= read_value;
      bridge_error <= refused;
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = 32'd0;
    case (bridge_address[9:4])
      6'h00: begin
        case (bridge_address)
          CAP: read_value = {19'd0, 5'd16, 4'd8, 4'(LANES)};
          STATUS: read_value = {27'd0, bist_ready, pilot_valid, state};
          IRQ_STATUS: read_value = {30'd0, irq_status};
          IRQ_ENABLE: read_value = {30'd0, irq_enable};
          REPORTS: read_value = {22'd0, reports};
          WINDOW: read_value = {13'd0, window_log2d, 4'd0, window_start};
          COUNT: read_value = {14'd0, period, 6'd0, count};
          default: read_value = 32'd0;
        endcase
      end
      SEED: read_value = {21'd0, seeds[11*line +: 11]};
      ROW: read_value = {27'd0, rows[5*line +: 5]};
      RECIP: read_value = {16'd0, recips[16*line +: 16]};
      default: read_value = 32'd0;
    endcase
  end

  // Commands, interrupt status and enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      end_request <= 1'b0;
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      irq <= 1'b0;
    end else begin
      start <= write && (bridge_address == CMD) && bridge_wdata[0];
      end_request <= write && (bridge_address == CMD) && bridge_wdata[1];
      if (write && bridge_address == IRQ_STATUS) begin
        irq_status <= (irq_status & ~bridge_wdata[1:0]) | {abort, pass_done};
      end else begin
        irq_status <= irq_status | {abort, pass_done};
      end
      if (write && bridge_address == IRQ_ENABLE) begin
        irq_enable <= bridge_wdata[1:0];
      end
      irq <= (irq_status & irq_enable) != 2'd0;
    end
  end

  // Datapath registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reports <= 10'h200;
      window_start <= 12'd0;
      window_log2d <= 3'd0;
    end else begin
      if (write && bridge_address == REPORTS) begin
        reports <= bridge_wdata[9:0];
      end
      if (write && bridge_address == WINDOW) begin
        window_start <= bridge_wdata[11:0];
        window_log2d <= bridge_wdata[18:16];
      end
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_line
    logic [10:0] seed;
    logic [4:0]  row;
    logic [15:0] recip;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seed <= 11'(index + 1);
        row <= 5'(index);
        recip <= 16'h0080;
      end else if (write && line == 4'(index)) begin
        if (bridge_address[9:4] == SEED) begin
          seed <= bridge_wdata[10:0];
        end
        if (bridge_address[9:4] == ROW) begin
          row <= bridge_wdata[4:0];
        end
        if (bridge_address[9:4] == RECIP) begin
          recip <= bridge_wdata[15:0];
        end
      end
    end

    assign seeds[11*index +: 11] = seed;
    assign rows[5*index +: 5] = row;
    assign recips[16*index +: 16] = recip;
  end

endmodule
