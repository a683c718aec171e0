// BIST port and hand-over

module vce_bist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bist_en,
  input  logic [2:0] bist_sel,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [8:0] bist_addr,
  input  logic [7:0] bist_din,
  input  logic [7:0] bist_bm,
  output logic       bist_ready,

  output logic       request,
  input  logic       grant,
  output logic       active,

  output logic       sram_bist_en,
  output logic       sram_quiet,
  output logic [7:0] bank_men,
  output logic [7:0] bank_wen,
  output logic [7:0] bank_ren,
  output logic [8:0] bank_addr,
  output logic [7:0] bank_din,
  output logic [7:0] bank_bm,
  output logic       read_valid,
  output logic [2:0] read_bank
);

  logic leaving;
  logic entered;

  // First stage of bist_en
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= bist_en;
    end
  end

  // Change A_BIST_EN only between two quiet cycles
  assign entered = sram_quiet && sram_bist_en && !leaving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_en <= 1'b0;
      sram_quiet <= 1'b0;
      leaving <= 1'b0;
    end else if (sram_quiet) begin
      if (leaving) begin
        sram_bist_en <= 1'b0;
        sram_quiet <= sram_bist_en;
        leaving <= sram_bist_en;
      end else begin
        sram_bist_en <= 1'b1;
        sram_quiet <= !sram_bist_en;
      end
    end else if (sram_bist_en) begin
      if (!request) begin
        sram_quiet <= 1'b1;
        leaving <= 1'b1;
      end
    end else if (request && grant) begin
      sram_quiet <= 1'b1;
    end
  end

  assign active = sram_bist_en || sram_quiet;

  // Ready falls in the cycle after bist_en falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ready <= 1'b0;
    end else begin
      bist_ready <= bist_en && (bist_ready || entered);
    end
  end

  // Register the requests at the west edge, one bank each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= 8'd0;
      bank_wen <= 8'd0;
      bank_ren <= 8'd0;
      read_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_men[bank] <= bist_ready && bist_men && (bist_sel == 3'(bank));
        bank_wen[bank] <= bist_ready && bist_wen && (bist_sel == 3'(bank));
        bank_ren[bank] <= bist_ready && bist_ren && (bist_sel == 3'(bank));
      end
      read_valid <= bist_ready && bist_men && bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= bist_addr;
    bank_din <= bist_din;
    bank_bm <= bist_bm;
    read_bank <= bist_sel;
  end

  // BIST accesses only between the quiet cycles, checked in simulation only
`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (bank_men == 8'd0 || sram_bist_en && !sram_quiet)
        else $error("vce_bist: BIST access outside the hand-over");
    end
  end
`endif

endmodule
