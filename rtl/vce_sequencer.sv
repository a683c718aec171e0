// Pass sequencer

module vce_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  output logic [2:0] state,
  output logic [1:0] period,
  output logic       pilot_valid,
  output logic       pass_done,
  output logic       abort,

  output logic       walk_start,
  input  logic       walk_done,

  output logic       accum_start,
  input  logic       closed,
  input  logic       err_ready,
  input  logic       beat_go,
  input  logic [7:0] busy,

  output logic [7:0] maint_read,
  output logic [7:0] maint_clear,
  output logic [8:0] maint_addr,

  input  logic       beat_sent,
  input  logic       last_sent,

  input  logic       bist_request,
  input  logic       bist_active,
  output logic       bist_grant,
  input  logic       bist_read,
  input  logic [2:0] bist_read_bank,

  output logic [3:0] pair_load,
  output logic       pair_select,
  output logic [1:0] column_load,
  output logic       column_select,
  output logic       normalizer_load,
  output logic       normalizer_select,
  output logic       normalizer_pass
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] ACCUM = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] PASS = 3'd4;
  localparam logic [2:0] BIST = 3'd5;

  // Normalizer queue slots: eight entries and the egress register
  localparam logic [3:0] CREDITS = 4'd9;

  logic        started;
  logic        sweeping;
  logic [8:0]  sweep_addr;
  logic        walking;
  logic        banks_idle;
  logic        issuing;
  logic        clear_phase;
  logic [11:0] pass_word;
  logic [3:0]  credit;
  logic        issue_sweep;
  logic        issue_read;
  logic        issue_clear;
  logic        handed;
  logic        bist_leave;

  logic        pass_read;
  logic [2:0]  pass_bank;
  logic        stage1_valid;
  logic        stage1_pass;
  logic [2:0]  stage1_bank;
  logic        stage2_valid;
  logic        stage2_pass;
  logic [2:0]  stage2_bank;
  logic        stage3_valid;
  logic        stage3_pass;
  logic [2:1]  stage3_bank;
  logic        stage4_valid;
  logic        stage4_pass;
  logic        stage4_bank;

  assign banks_idle = !err_ready && !beat_go && (busy == 8'd0);
  assign issue_sweep = (state == CLEAR) && sweeping;
  assign issue_read = (state == PASS) && issuing && !clear_phase && (credit != 4'd0);
  assign issue_clear = (state == PASS) && issuing && clear_phase;

  // Leave BIST for the sweep once the SRAMs are back, even if bist_en has risen again, or once a
  // request withdrawn before the hand-over has let the banks finish their beat
  assign bist_leave = !bist_active && (handed || !bist_request && banks_idle);

  // States
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      started <= 1'b0;
      issuing <= 1'b0;
      period <= 2'd0;
      accum_start <= 1'b0;
      abort <= 1'b0;
      pass_done <= 1'b0;
      walk_start <= 1'b0;
    end else begin
      accum_start <= 1'b0;
      abort <= 1'b0;
      pass_done <= 1'b0;
      walk_start <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
            started <= 1'b1;
            walk_start <= 1'b1;
          end else if (bist_request) begin
            state <= BIST;
          end
        end

        CLEAR: begin
          if (sweeping) begin
            state <= CLEAR;
          end else if (bist_request) begin
            state <= BIST;
            started <= 1'b0;
            abort <= started;
          end else if (!started) begin
            state <= IDLE;
          end else if (!walking && !walk_start) begin
            state <= ACCUM;
            started <= 1'b0;
            accum_start <= 1'b1;
          end
        end

        // The ingress reports a close one edge late, so a first stage of bist_en that arrives
        // after the closing edge meets the closed period here and must not abort it
        ACCUM: begin
          if (closed) begin
            state <= DRAIN;
          end else if (bist_request) begin
            state <= BIST;
            abort <= 1'b1;
          end
        end

        DRAIN: begin
          if (banks_idle) begin
            state <= PASS;
            issuing <= 1'b1;
          end
        end

        PASS: begin
          if (issue_clear && pass_word == 12'hFFF) begin
            issuing <= 1'b0;
          end
          if (last_sent) begin
            state <= bist_request ? BIST : IDLE;
            period <= period + 2'd1;
            pass_done <= 1'b1;
          end
        end

        BIST: begin
          if (bist_leave) begin
            state <= CLEAR;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Clear sweep after reset, on START and after BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= 9'd0;
    end else if (issue_sweep) begin
      sweeping <= sweep_addr != 9'd511;
      sweep_addr <= sweep_addr + 9'd1;
    end else if ((state == IDLE && start) || (state == BIST && bist_leave)) begin
      sweeping <= 1'b1;
    end
  end

  // Pilot walk and table state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      pilot_valid <= 1'b0;
    end else if (walk_start) begin
      walking <= 1'b1;
      pilot_valid <= 1'b0;
    end else if (walking && walk_done) begin
      walking <= 1'b0;
      pilot_valid <= 1'b1;
    end
  end

  // Pass addressing, read then clear each word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_phase <= 1'b0;
      pass_word <= 12'd0;
      credit <= CREDITS;
    end else begin
      if (issue_read) begin
        clear_phase <= 1'b1;
      end else if (issue_clear) begin
        clear_phase <= 1'b0;
        pass_word <= pass_word + 12'd1;
      end
      credit <= credit - 4'(issue_read) + 4'(beat_sent);
    end
  end

  // Maintenance requests to the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maint_read <= 8'd0;
      maint_clear <= 8'd0;
      maint_addr <= 9'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        maint_read[bank] <= issue_read && (pass_word[11:9] == 3'(bank));
        maint_clear[bank] <= issue_sweep || (issue_clear && (pass_word[11:9] == 3'(bank)));
      end
      if (issue_sweep) begin
        maint_addr <= sweep_addr;
      end else if (issue_read || issue_clear) begin
        maint_addr <= pass_word[8:0];
      end
    end
  end

  // Hand the SRAMs to BIST once the banks are idle, and only once in each visit to BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_grant <= 1'b0;
      handed <= 1'b0;
    end else begin
      bist_grant <= (state == BIST) && bist_request && banks_idle && !handed;
      handed <= (state == BIST) && !bist_leave && (handed || bist_active);
    end
  end

  // Steer the read-out selects behind every pass or BIST read
  assign pass_read = maint_read != 8'd0;

  always_comb begin
    pass_bank = 3'd0;
    for (int bank = 0; bank < 8; bank++) begin
      if (maint_read[bank]) begin
        pass_bank = 3'(bank);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      pair_load <= 4'd0;
      column_load <= 2'd0;
      normalizer_load <= 1'b0;
    end else begin
      stage1_valid <= pass_read || bist_read;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      for (int pair = 0; pair < 4; pair++) begin
        pair_load[pair] <= stage2_valid && (stage2_bank[2:1] == 2'(pair));
      end
      for (int column = 0; column < 2; column++) begin
        column_load[column] <= stage3_valid && (stage3_bank[2] == 1'(column));
      end
      normalizer_load <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_pass <= pass_read;
    stage1_bank <= pass_read ? pass_bank : bist_read_bank;
    stage2_pass <= stage1_pass;
    stage2_bank <= stage1_bank;
    stage3_pass <= stage2_pass;
    stage3_bank <= stage2_bank[2:1];
    stage4_pass <= stage3_pass;
    stage4_bank <= stage3_bank[2];
    pair_select <= stage2_bank[0];
    column_select <= stage3_bank[1];
    normalizer_select <= stage4_bank;
    normalizer_pass <= stage4_pass;
  end

  // Maintenance and credit rules, checked in simulation only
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
      assert (maint_read == 8'd0 && maint_clear == 8'd0 || busy == 8'd0 && !beat_go)
        else $error("vce_sequencer: maintenance access while a bank takes a beat");
      assert (credit <= CREDITS)
        else $error("vce_sequencer: more credit than queue slots");
    end
  end
`endif

endmodule
