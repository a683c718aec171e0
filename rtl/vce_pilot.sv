// Pilot generator

module vce_pilot #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             walk_start,
  input  logic [11:0]      window_start,
  input  logic [2:0]       window_log2d,
  input  logic [16*11-1:0] seeds,
  input  logic [16*5-1:0]  rows,
  output logic             walk_done,
  input  logic             beat_go,
  input  logic [1:0]       beat_group,
  input  logic [4:0]       beat_sym,
  output logic [8*4-1:0]   slot_quadrant,
  output logic [1:0]       slot_sign
);

  localparam int STEP_BITS = (LANES == 2) ? 4 : 5;
  localparam int UPDATE_BITS = STEP_BITS - 1;

  // Advance one LFSR state by one step
  function automatic logic [10:0] lfsr_step(input logic [10:0] state);
    lfsr_step = {1'b0, state[10:1]} ^ (state[0] ? 11'h500 : 11'h000);
  endfunction

  // Build the matrix of several steps, one column per state bit
  function automatic logic [120:0] step_matrix(input int steps);
    logic [10:0] column;
    for (int position = 0; position < 11; position++) begin
      column = 11'd1 << position;
      for (int count = 0; count < steps; count++)
        column = lfsr_step(column);
      step_matrix[11*position +: 11] = column;
    end
  endfunction

  // Multiply a state by a step matrix
  function automatic logic [10:0] advance(
    input logic [120:0] matrix,
    input logic [10:0]  state
  );
    advance = 11'd0;
    for (int position = 0; position < 11; position++)
      advance = advance ^ (matrix[11*position +: 11] & {11{state[position]}});
  endfunction

  localparam logic [120:0] TONE_MATRIX = step_matrix(2);
  localparam logic [120:0] JUMP_MATRIX = step_matrix(32);

  logic [10:0]            lfsr [16];
  logic [11:0]            distance;
  logic [4:0]             tone;
  logic                   walking;
  logic                   far;
  logic                   arrived;
  logic                   lfsr_clk;
  logic                   table_clk;
  logic [31:0]            quadrants [32];
  logic [31:0]            tone_quadrants;

  logic [STEP_BITS-1:0]   step;
  logic [UPDATE_BITS-1:0] update_index;
  logic [1:0]             group;
  logic [4:0]             symbol;
  logic [2*LANES-1:0]     bank_quadrants [8];
  logic [LANES-1:0]       signs;

  // Walk to the window's first tone, then from tone to tone
  assign far = |distance[11:4];
  assign arrived = distance == 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_done <= 1'b0;
    end else if (walk_start) begin
      walking <= 1'b1;
      walk_done <= 1'b0;
    end else if (walking && arrived && tone == 5'd31) begin
      walking <= 1'b0;
      walk_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      distance <= window_start;
      tone <= 5'd0;
    end else if (walking && far) begin
      distance <= distance - 12'd16;
    end else if (walking && !arrived) begin
      distance <= distance - 12'd1;
    end else if (walking) begin
      distance <= 12'd1 << window_log2d;
      tone <= tone + 5'd1;
    end
  end

  // Step all sixteen LFSRs together
  vce_clock_gate u_lfsr_gate (
    .clk       (clk),
    .enable    (walk_start | (walking & ~arrived)),
    .scan_en   (scan_en),
    .gated_clk (lfsr_clk)
  );

  always_ff @(posedge lfsr_clk) begin
    for (int line = 0; line < 16; line++) begin
      if (walk_start)
        lfsr[line] <= seeds[11*line +: 11];
      else if (far)
        lfsr[line] <= advance(JUMP_MATRIX, lfsr[line]);
      else
        lfsr[line] <= advance(TONE_MATRIX, lfsr[line]);
    end
  end

  // Shift each window tone's quadrants into the table
  always_comb begin
    for (int line = 0; line < 16; line++)
      tone_quadrants[2*line +: 2] = lfsr[line][1:0];
  end

  vce_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (walking & arrived),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int index = 0; index < 31; index++)
      quadrants[index] <= quadrants[index+1];
    quadrants[31] <= tone_quadrants;
  end

  // Follow the bank schedule of the beat
  always_ff @(posedge clk) begin
    if (beat_go) begin
      step <= '0;
      group <= beat_group;
      symbol <= beat_sym;
    end else if (step != '1) begin
      step <= step + 1'b1;
    end
  end

  assign update_index = {step[STEP_BITS-1:2], step[0]};

  // Register the pilot bits of the update that the banks read next
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < LANES; lane++)
        bank_quadrants[bank][2*lane +: 2] <= quadrants[{group, 3'(bank)}][2*(LANES*update_index + lane) +: 2];
    end
    for (int lane = 0; lane < LANES; lane++)
      signs[lane] <= ^(rows[5*(LANES*update_index + lane) +: 5] & symbol);
  end

  generate
    if (LANES == 2) begin : g_two_lanes
      for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        assign slot_quadrant[4*bank +: 4] = bank_quadrants[bank];
      end
      assign slot_sign = signs;
    end else begin : g_one_lane
      for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        assign slot_quadrant[4*bank +: 4] = {2'b00, bank_quadrants[bank]};
      end
      assign slot_sign = {1'b0, signs};
    end
  endgenerate

endmodule
