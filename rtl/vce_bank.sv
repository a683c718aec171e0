// Accumulator bank

module vce_bank #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        beat_go,
  input  logic [15:0] beat_sample,
  input  logic [2:0]  beat_scale,
  input  logic [3:0]  beat_victim,
  input  logic [1:0]  beat_group,
  input  logic [3:0]  slot_quadrant,
  input  logic [1:0]  slot_sign,
  input  logic        maint_read,
  input  logic        maint_clear,
  input  logic [8:0]  maint_addr,
  input  logic        sram_bist_en,
  input  logic        sram_quiet,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [7:0]  bist_din,
  input  logic [7:0]  bist_bm,
  output logic [63:0] read_data,
  output logic        busy
);

  localparam int STEP_BITS = (LANES == 2) ? 4 : 5;
  localparam int UPDATES = (LANES == 2) ? 8 : 16;
  localparam int WRITE_LIMIT = (LANES == 2) ? 17 : 33;

  logic                 sram_enable;
  logic                 sram_write;
  logic                 sram_read;
  logic [8:0]           sram_address;
  logic [63:0]          sram_mask;
  logic [63:0]          sram_din;
  logic [63:0]          sram_dout;
  logic [1:0]           sram_half;
  logic [STEP_BITS-1:0] step;
  logic [STEP_BITS-1:0] next_step;
  logic [2:0]           next_word;
  logic                 last_step;
  logic                 continue_beat;
  logic                 maint_access;

  logic                 bist_access;
  logic                 bist_write;
  logic                 bist_read;
  logic [8:0]           bist_address;
  logic [7:0]           bist_data;
  logic [7:0]           bist_mask;

  logic                 capture_enable;
  logic                 capture_clk;
  logic                 sample_clk;
  logic [14:0]          sample_real;
  logic [14:0]          sample_imag;
  logic [LANES-1:0]     swap;
  logic [LANES-1:0]     negate_real;
  logic [LANES-1:0]     negate_imag;
  logic [32*LANES-1:0]  update;

  // Add one signed term with 16-bit saturation
  function automatic logic [15:0] add_term(
    input logic [15:0] sum,
    input logic [14:0] term,
    input logic        negate
  );
    logic [16:0] total;
    total = {sum[15], sum} + ({{2{term[14]}}, term} ^ {17{negate}}) + {16'd0, negate};
    if (total[16] != total[15])
      add_term = {total[16], {15{~total[16]}}};
    else
      add_term = total[15:0];
  endfunction

  // Beat schedule
  assign last_step = &step;
  assign next_step = step + 1'b1;
  assign continue_beat = busy & ~last_step;
  assign maint_access = maint_read | maint_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sram_enable <= 1'b0;
    end else begin
      busy <= beat_go | continue_beat;
      sram_enable <= beat_go | continue_beat | maint_access;
    end
  end

  // Address and controls of the next access
  always_ff @(posedge clk) begin
    if (beat_go) begin
      sram_address <= {beat_group, beat_victim, 3'd0};
      sram_write <= 1'b0;
      sram_read <= 1'b1;
    end else if (continue_beat) begin
      sram_address[2:0] <= next_word;
      sram_write <= next_step[1];
      sram_read <= ~next_step[1];
    end else if (maint_access) begin
      sram_address <= maint_addr;
      sram_write <= maint_clear;
      sram_read <= maint_read;
    end
  end

  // Step position held in the address and mask registers
  generate
    if (LANES == 2) begin : g_word_step
      assign step = {sram_address[2:1], sram_write, sram_address[0]};
      assign next_word = {next_step[3:2], next_step[0]};
      assign sram_mask = {64{1'b1}};
      assign sram_half = 2'b11;
    end else begin : g_half_step
      logic mask_upper;
      logic mask_lower;

      assign step = {sram_address[2:0], sram_write, mask_upper};
      assign next_word = next_step[4:2];
      assign sram_mask = {{32{mask_upper}}, {32{mask_lower}}};
      assign sram_half = {mask_upper, mask_lower};

      always_ff @(posedge clk) begin
        if (beat_go) begin
          mask_upper <= 1'b0;
          mask_lower <= 1'b1;
        end else if (continue_beat) begin
          mask_upper <= next_step[0];
          mask_lower <= ~next_step[0];
        end else if (maint_access) begin
          mask_upper <= 1'b1;
          mask_lower <= 1'b1;
        end
      end
    end
  endgenerate

  // Register the BIST request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_access <= 1'b0;
    else
      bist_access <= bist_men;
  end

  always_ff @(posedge clk) begin
    bist_write <= bist_wen;
    bist_read <= bist_ren;
    bist_address <= bist_addr;
    bist_data <= bist_din;
    bist_mask <= bist_bm;
  end

  // Scale the sample once per beat
  vce_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (beat_go),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_real <= {{7{beat_sample[7]}}, beat_sample[7:0]} << beat_scale;
    sample_imag <= {{7{beat_sample[15]}}, beat_sample[15:8]} << beat_scale;
  end

  // Capture read data and pilot bits one edge after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      capture_enable <= 1'b0;
    else
      capture_enable <= (sram_enable & sram_read) | (bist_access & bist_read);
  end

  vce_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= sram_dout;
  end

  // Turn pilot bits into swap and negations
  always_ff @(posedge capture_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      swap[lane] <= slot_quadrant[2*lane];
      negate_real[lane] <= slot_quadrant[2*lane+1] ^ slot_sign[lane];
      negate_imag[lane] <= slot_quadrant[2*lane+1] ^ slot_quadrant[2*lane] ^ slot_sign[lane];
    end
  end

  // Rotate, sign and add
  generate
    if (LANES == 2) begin : g_two_lanes
      for (genvar lane = 0; lane < 2; lane++) begin : g_add
        logic [14:0] term_real;
        logic [14:0] term_imag;

        assign term_real = swap[lane] ? sample_imag : sample_real;
        assign term_imag = swap[lane] ? sample_real : sample_imag;
        assign update[32*lane+15:32*lane] = add_term(read_data[32*lane+15:32*lane], term_real, negate_real[lane]);
        assign update[32*lane+31:32*lane+16] = add_term(read_data[32*lane+31:32*lane+16], term_imag, negate_imag[lane]);
      end

      assign sram_din = update & {64{busy}};
    end else begin : g_one_lane
      logic [31:0] sum;
      logic [14:0] term_real;
      logic [14:0] term_imag;

      // Second disturber's bits, unused with one lane
      /* verilator lint_off UNUSEDSIGNAL */
      logic [2:0] spare_slot;
      /* verilator lint_on UNUSEDSIGNAL */
      assign spare_slot = {slot_quadrant[3:2], slot_sign[1]};

      assign sum = sram_half[1] ? read_data[63:32] : read_data[31:0];
      assign term_real = swap[0] ? sample_imag : sample_real;
      assign term_imag = swap[0] ? sample_real : sample_imag;
      assign update[15:0] = add_term(sum[15:0], term_real, negate_real[0]);
      assign update[31:16] = add_term(sum[31:16], term_imag, negate_imag[0]);
      assign sram_din = {2{update}} & {64{busy}};
    end
  endgenerate

  // SRAM
  vce_sram u_sram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .quiet     (sram_quiet),
    .men       (sram_enable),
    .wen       (sram_write),
    .ren       (sram_read),
    .addr      (sram_address),
    .din       (sram_din),
    .bm        (sram_mask),
    .bist_en   (sram_bist_en),
    .bist_men  (bist_access),
    .bist_wen  (bist_write),
    .bist_ren  (bist_read),
    .bist_addr (bist_address),
    .bist_din  ({8{bist_data}}),
    .bist_bm   ({8{bist_mask}}),
    .dout      (sram_dout)
  );

  // Beat tracking for the checks, in simulation only
`ifndef SYNTHESIS
  logic [1:0] pending_valid;
  logic [8:0] pending_address [2];
  logic [1:0] pending_half [2];
  logic [5:0] beat_age;
  logic [4:0] writes_left;
  logic       beat_read;
  logic       beat_write;
  logic       read_hit;

  assign beat_read = (writes_left != 5'd0) && sram_enable && sram_read;
  assign beat_write = (writes_left != 5'd0) && sram_enable && sram_write;
  assign read_hit = (pending_valid[0] && pending_address[0] == sram_address && (pending_half[0] & sram_half) != 2'b00)
                 || (pending_valid[1] && pending_address[1] == sram_address && (pending_half[1] & sram_half) != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 2'b00;
      beat_age <= 6'd0;
      writes_left <= 5'd0;
    end else begin
      // Check that no read meets a write in flight
      if (sram_enable && sram_read) begin
        assert (!read_hit)
          else $error("vce_bank: read of word %0d while its write is in flight", sram_address);
        assert (!(beat_read && pending_valid == 2'b11))
          else $error("vce_bank: more than two writes in flight at word %0d", sram_address);
      end

      // Check the beat's last write against the latency bound
      if (writes_left != 5'd0 && (beat_go || beat_age >= 6'(WRITE_LIMIT - 1))) begin
        assert (writes_left == 5'd1 && beat_write)
          else $error("vce_bank: %0d writes of the beat left at E0 + %0d", writes_left, beat_age + 6'd1);
      end

      // Track the beat and its writes in flight
      if (beat_go) begin
        beat_age <= 6'd0;
        writes_left <= 5'(UPDATES);
      end else begin
        if (beat_age != 6'h3f)
          beat_age <= beat_age + 6'd1;
        if (beat_write)
          writes_left <= writes_left - 5'd1;
      end

      if (beat_read && !pending_valid[0]) begin
        pending_valid[0] <= 1'b1;
        pending_address[0] <= sram_address;
        pending_half[0] <= sram_half;
      end else if (beat_read) begin
        pending_valid[1] <= 1'b1;
        pending_address[1] <= sram_address;
        pending_half[1] <= sram_half;
      end

      if (beat_write && pending_valid[0] && pending_address[0] == sram_address && pending_half[0] == sram_half)
        pending_valid[0] <= 1'b0;
      else if (beat_write && pending_valid[1] && pending_address[1] == sram_address && pending_half[1] == sram_half)
        pending_valid[1] <= 1'b0;
    end
  end

`endif

endmodule
