// Crosstalk channel estimator

module vce #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         hclk,
  input  logic         rst_core_n,
  input  logic         hresetn,

  output logic [47:0]  est_data,
  output logic [15:0]  est_tag,
  output logic         est_valid,
  input  logic         est_ready,

  input  logic [127:0] err_data,
  input  logic [3:0]   err_victim,
  input  logic [1:0]   err_tone,
  input  logic [4:0]   err_sym,
  input  logic [2:0]   err_scale,
  input  logic         err_last,
  input  logic         err_valid,
  output logic         err_ready,

  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic         ahb_mastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_ready,
  input  logic [31:0]  ahb_wdata,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic         ahb_irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         bist_en,
  output logic         bist_ready,
  input  logic [2:0]   bist_sel,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [7:0]   bist_din,
  input  logic [7:0]   bist_bm,
  output logic [63:0]  bist_dout
);

  logic         rst_n;

  logic         beat_go;
  logic [127:0] beat_data;
  logic [2:0]   beat_scale;
  logic [3:0]   beat_victim;
  logic [1:0]   beat_group;
  logic [4:0]   beat_sym;
  logic [9:0]   count;
  logic         closed;

  logic         walk_start;
  logic         walk_done;
  logic [31:0]  slot_quadrant;
  logic [1:0]   slot_sign;

  logic [7:0]   maint_read;
  logic [7:0]   maint_clear;
  logic [8:0]   maint_addr;
  logic [7:0]   busy;
  logic [63:0]  read_data [8];
  logic [63:0]  pair_data [4];
  logic [63:0]  column_data [2];

  logic [2:0]   state;
  logic [1:0]   period;
  logic         pilot_valid;
  logic         pass_done;
  logic         abort;
  logic         accum_start;
  logic         beat_sent;
  logic         last_sent;
  logic [3:0]   pair_load;
  logic         pair_select;
  logic [1:0]   column_load;
  logic         column_select;
  logic         normalizer_load;
  logic         normalizer_select;
  logic         normalizer_pass;

  logic         bist_request;
  logic         bist_grant;
  logic         bist_active;
  logic         sram_bist_en;
  logic         sram_quiet;
  logic [7:0]   bank_men;
  logic [7:0]   bank_wen;
  logic [7:0]   bank_ren;
  logic [8:0]   bank_addr;
  logic [7:0]   bank_din;
  logic [7:0]   bank_bm;
  logic         bist_read;
  logic [2:0]   bist_read_bank;

  logic         start;
  logic         end_request;
  logic         irq;
  logic [9:0]   reports;
  logic [11:0]  window_start;
  logic [2:0]   window_log2d;
  logic [175:0] seeds;
  logic [79:0]  rows;
  logic [255:0] recips;

  logic         bridge_request;
  logic [9:0]   bridge_address;
  logic         bridge_write;
  logic [31:0]  bridge_wdata;
  logic         bridge_acknowledge;
  logic [31:0]  bridge_rdata;
  logic         bridge_error;

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // Core reset
  vce_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .q         (rst_n)
  );

  // Ingress
  vce_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .err_data     (err_data),
    .err_victim   (err_victim),
    .err_tone     (err_tone),
    .err_sym      (err_sym),
    .err_scale    (err_scale),
    .err_last     (err_last),
    .err_valid    (err_valid),
    .err_ready    (err_ready),
    .accum_start  (accum_start),
    .end_request  (end_request),
    .abort        (abort),
    .bist_request (bist_request),
    .reports      (reports),
    .beat_go      (beat_go),
    .beat_data    (beat_data),
    .beat_scale   (beat_scale),
    .beat_victim  (beat_victim),
    .beat_group   (beat_group),
    .beat_sym     (beat_sym),
    .count        (count),
    .closed       (closed)
  );

  // Pilot generator
  vce_pilot #(
    .LANES (LANES)
  ) u_pilot (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .walk_start    (walk_start),
    .window_start  (window_start),
    .window_log2d  (window_log2d),
    .seeds         (seeds),
    .rows          (rows),
    .walk_done     (walk_done),
    .beat_go       (beat_go),
    .beat_group    (beat_group),
    .beat_sym      (beat_sym),
    .slot_quadrant (slot_quadrant),
    .slot_sign     (slot_sign)
  );

  // Accumulator banks, west column pairs 0 and 1, east column pairs 2 and 3
  vce_bank #(
    .LANES (LANES)
  ) u_bank0 (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .beat_go       (beat_go),
    .beat_sample   (beat_data[15:0]),
    .beat_scale    (beat_scale),
    .beat_victim   (beat_victim),
    .beat_group    (beat_group),
    .slot_quadrant (slot_quadrant[3:0]),
    .slot_sign     (slot_sign),
    .maint_read    (maint_read[0]),
    .maint_clear   (maint_clear[0]),
    .maint_addr    (maint_addr),
    .sram_bist_en  (sram_bist_en),
    .sram_quiet    (sram_quiet),
    .bist_men      (bank_men[0]),
    .bist_wen      (bank_wen[0]),
    .bist_ren      (bank_ren[0]),
    .bist_addr     (bank_addr),
    .bist_din      (bank_din),
    .bist_bm       (bank_bm),
    .read_data     (read_data[0]),
    .busy          (busy[0])
  );

  vce_bank #(
    .LANES (LANES)
  ) u_bank1 (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .beat_go       (beat_go),
    .beat_sample   (beat_data[31:16]),
    .beat_scale    (beat_scale),
    .beat_victim   (beat_victim),
    .beat_group    (beat_group),
    .slot_quadrant (slot_quadrant[7:4]),
    .slot_sign     (slot_sign),
    .maint_read    (maint_read[1]),
    .maint_clear   (maint_clear[1]),
    .maint_addr    (maint_addr),
    .sram_bist_en  (sram_bist_en),
    .sram_quiet    (sram_quiet),
    .bist_men      (bank_men[1]),
    .bist_wen      (bank_wen[1]),
    .bist_ren      (bank_ren[1]),
    .bist_addr     (bank_addr),
    .bist_din      (bank_din),
    .bist_bm       (bank_bm),
    .read_data     (read_data[1]),
    .busy          (busy[1])
  );

  vce_bank #(
    .LANES (LANES)
  ) u_bank2 (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .beat_go       (beat_go),
    .beat_sample   (beat_data[47:32]),
    .beat_scale    (beat_scale),
    .beat_victim   (beat_victim),
    .beat_group    (beat_group),
    .slot_quadrant (slot_quadrant[11:8]),
    .slot_sign     (slot_sign),
    .maint_read    (maint_read[2]),
    .maint_clear   (maint_clear[2]),
    .maint_addr    (maint_addr),
    .sram_bist_en  (sram_bist_en),
    .sram_quiet    (sram_quiet),
    .bist_men      (bank_men[2]),
    .bist_wen      (bank_wen[2]),
    .bist_ren      (bank_ren[2]),
    .bist_addr     (bank_addr),
    .bist_din      (bank_din),
    .bist_bm       (bank_bm),
    .read_data     (read_data[2]),
    .busy          (busy[2])
  );

  vce_bank #(
    .LANES (LANES)
  ) u_bank3 (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .beat_go       (beat_go),
    .beat_sample   (beat_data[63:48]),
    .beat_scale    (beat_scale),
    .beat_victim   (beat_victim),
    .beat_group    (beat_group),
    .slot_quadrant (slot_quadrant[15:12]),
    .slot_sign     (slot_sign),
    .maint_read    (maint_read[3]),
    .maint_clear   (maint_clear[3]),
    .maint_addr    (maint_addr),
    .sram_bist_en  (sram_bist_en),
    .sram_quiet    (sram_quiet),
    .bist_men      (bank_men[3]),
    .bist_wen      (bank_wen[3]),
    .bist_ren      (bank_ren[3]),
    .bist_addr     (bank_addr),
    .bist_din      (bank_din),
    .bist_bm       (bank_bm),
    .read_data     (read_data[3]),
    .busy          (busy[3])
  );

  vce_bank #(
    .LANES (LANES)
  ) u_bank4 (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .beat_go       (beat_go),
    .beat_sample   (beat_data[79:64]),
    .beat_scale    (beat_scale),
    .beat_victim   (beat_victim),
    .beat_group    (beat_group),
    .slot_quadrant (slot_quadrant[19:16]),
    .slot_sign     (slot_sign),
    .maint_read    (maint_read[4]),
    .maint_clear   (maint_clear[4]),
    .maint_addr    (maint_addr),
    .sram_bist_en  (sram_bist_en),
    .sram_quiet    (sram_quiet),
    .bist_men      (bank_men[4]),
    .bist_wen      (bank_wen[4]),
    .bist_ren      (bank_ren[4]),
    .bist_addr     (bank_addr),
    .bist_din      (bank_din),
    .bist_bm       (bank_bm),
    .read_data     (read_data[4]),
    .busy          (busy[4])
  );

  vce_bank #(
    .LANES (LANES)
  ) u_bank5 (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .beat_go       (beat_go),
    .beat_sample   (beat_data[95:80]),
    .beat_scale    (beat_scale),
    .beat_victim   (beat_victim),
    .beat_group    (beat_group),
    .slot_quadrant (slot_quadrant[23:20]),
    .slot_sign     (slot_sign),
    .maint_read    (maint_read[5]),
    .maint_clear   (maint_clear[5]),
    .maint_addr    (maint_addr),
    .sram_bist_en  (sram_bist_en),
    .sram_quiet    (sram_quiet),
    .bist_men      (bank_men[5]),
    .bist_wen      (bank_wen[5]),
    .bist_ren      (bank_ren[5]),
    .bist_addr     (bank_addr),
    .bist_din      (bank_din),
    .bist_bm       (bank_bm),
    .read_data     (read_data[5]),
    .busy          (busy[5])
  );

  vce_bank #(
    .LANES (LANES)
  ) u_bank6 (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .beat_go       (beat_go),
    .beat_sample   (beat_data[111:96]),
    .beat_scale    (beat_scale),
    .beat_victim   (beat_victim),
    .beat_group    (beat_group),
    .slot_quadrant (slot_quadrant[27:24]),
    .slot_sign     (slot_sign),
    .maint_read    (maint_read[6]),
    .maint_clear   (maint_clear[6]),
    .maint_addr    (maint_addr),
    .sram_bist_en  (sram_bist_en),
    .sram_quiet    (sram_quiet),
    .bist_men      (bank_men[6]),
    .bist_wen      (bank_wen[6]),
    .bist_ren      (bank_ren[6]),
    .bist_addr     (bank_addr),
    .bist_din      (bank_din),
    .bist_bm       (bank_bm),
    .read_data     (read_data[6]),
    .busy          (busy[6])
  );

  vce_bank #(
    .LANES (LANES)
  ) u_bank7 (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .beat_go       (beat_go),
    .beat_sample   (beat_data[127:112]),
    .beat_scale    (beat_scale),
    .beat_victim   (beat_victim),
    .beat_group    (beat_group),
    .slot_quadrant (slot_quadrant[31:28]),
    .slot_sign     (slot_sign),
    .maint_read    (maint_read[7]),
    .maint_clear   (maint_clear[7]),
    .maint_addr    (maint_addr),
    .sram_bist_en  (sram_bist_en),
    .sram_quiet    (sram_quiet),
    .bist_men      (bank_men[7]),
    .bist_wen      (bank_wen[7]),
    .bist_ren      (bank_ren[7]),
    .bist_addr     (bank_addr),
    .bist_din      (bank_din),
    .bist_bm       (bank_bm),
    .read_data     (read_data[7]),
    .busy          (busy[7])
  );

  // Read-out selects in each channel and at each channel mouth
  vce_readout u_pair0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .load    (pair_load[0]),
    .select  (pair_select),
    .first   (read_data[0]),
    .second  (read_data[1]),
    .data    (pair_data[0])
  );

  vce_readout u_pair1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .load    (pair_load[1]),
    .select  (pair_select),
    .first   (read_data[2]),
    .second  (read_data[3]),
    .data    (pair_data[1])
  );

  vce_readout u_pair2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .load    (pair_load[2]),
    .select  (pair_select),
    .first   (read_data[4]),
    .second  (read_data[5]),
    .data    (pair_data[2])
  );

  vce_readout u_pair3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .load    (pair_load[3]),
    .select  (pair_select),
    .first   (read_data[6]),
    .second  (read_data[7]),
    .data    (pair_data[3])
  );

  vce_readout u_column0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .load    (column_load[0]),
    .select  (column_select),
    .first   (pair_data[0]),
    .second  (pair_data[1]),
    .data    (column_data[0])
  );

  vce_readout u_column1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .load    (column_load[1]),
    .select  (column_select),
    .first   (pair_data[2]),
    .second  (pair_data[3]),
    .data    (column_data[1])
  );

  // Normalizer and egress
  vce_normalizer u_normalizer (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (normalizer_load),
    .select      (normalizer_select),
    .pass_word   (normalizer_pass),
    .column0     (column_data[0]),
    .column1     (column_data[1]),
    .select_data (bist_dout),
    .recips      (recips),
    .period      (period),
    .est_data    (est_data),
    .est_tag     (est_tag),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .beat_sent   (beat_sent),
    .last_sent   (last_sent)
  );

  // Pass sequencer
  vce_sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .start             (start),
    .state             (state),
    .period            (period),
    .pilot_valid       (pilot_valid),
    .pass_done         (pass_done),
    .abort             (abort),
    .walk_start        (walk_start),
    .walk_done         (walk_done),
    .accum_start       (accum_start),
    .closed            (closed),
    .err_ready         (err_ready),
    .beat_go           (beat_go),
    .busy              (busy),
    .maint_read        (maint_read),
    .maint_clear       (maint_clear),
    .maint_addr        (maint_addr),
    .beat_sent         (beat_sent),
    .last_sent         (last_sent),
    .bist_request      (bist_request),
    .bist_active       (bist_active),
    .bist_grant        (bist_grant),
    .bist_read         (bist_read),
    .bist_read_bank    (bist_read_bank),
    .pair_load         (pair_load),
    .pair_select       (pair_select),
    .column_load       (column_load),
    .column_select     (column_select),
    .normalizer_load   (normalizer_load),
    .normalizer_select (normalizer_select),
    .normalizer_pass   (normalizer_pass)
  );

  // BIST port
  vce_bist u_bist (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .bist_en      (bist_en),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .bist_ready   (bist_ready),
    .request      (bist_request),
    .grant        (bist_grant),
    .active       (bist_active),
    .sram_bist_en (sram_bist_en),
    .sram_quiet   (sram_quiet),
    .bank_men     (bank_men),
    .bank_wen     (bank_wen),
    .bank_ren     (bank_ren),
    .bank_addr    (bank_addr),
    .bank_din     (bank_din),
    .bank_bm      (bank_bm),
    .read_valid   (bist_read),
    .read_bank    (bist_read_bank)
  );

  // Registers
  vce_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_wdata       (bridge_wdata),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error),
    .state              (state),
    .pilot_valid        (pilot_valid),
    .bist_ready         (bist_ready),
    .count              (count),
    .period             (period),
    .pass_done          (pass_done),
    .abort              (abort),
    .start              (start),
    .end_request        (end_request),
    .irq                (irq),
    .reports            (reports),
    .window_start       (window_start),
    .window_log2d       (window_log2d),
    .seeds              (seeds),
    .rows               (rows),
    .recips             (recips)
  );

  // AHB-Lite slave on hclk
  vce_ahb u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .rst_core_n         (rst_core_n),
    .scan_mode          (scan_mode),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_ready          (ahb_ready),
    .ahb_wdata          (ahb_wdata),
    .ahb_rdata          (ahb_rdata),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_irq            (ahb_irq),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_wdata       (bridge_wdata),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error),
    .irq                (irq)
  );

  // Beat latency bound, checked in simulation only
`ifndef SYNTHESIS
  localparam int WRITE_BOUND = (LANES == 2) ? 19 : 35;

  logic [5:0] since_accept;
  logic       checking;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      since_accept <= 6'h3f;
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
      if (err_valid && err_ready) begin
        since_accept <= 6'd0;
      end else if (since_accept != 6'h3f) begin
        since_accept <= since_accept + 6'd1;
      end
      if (checking) begin
        assert (busy == 8'd0 || since_accept < 6'(WRITE_BOUND) || since_accept == 6'h3f)
          else $error("vce: a bank is still busy %0d cycles after the beat was accepted", since_accept);
        assert (!err_ready || state == 3'd2)
          else $error("vce: err_ready high outside ACCUM");
      end
    end
  end
`endif

endmodule
