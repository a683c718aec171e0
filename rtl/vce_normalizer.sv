// Normalizer and egress

module vce_normalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic         select,
  input  logic         pass_word,
  input  logic [63:0]  column0,
  input  logic [63:0]  column1,
  output logic [63:0]  select_data,

  input  logic [255:0] recips,
  input  logic [1:0]   period,

  output logic [47:0]  est_data,
  output logic [15:0]  est_tag,
  output logic         est_valid,
  input  logic         est_ready,

  output logic         beat_sent,
  output logic         last_sent
);

  localparam int DEPTH = 8;

  logic              select_clk;
  logic [2:0]        arrival;
  logic [31:0]       recip_pair;
  logic              select_valid;
  logic              product_valid;
  logic              rounded_valid;
  logic [23:0]       product_low [4];
  logic [23:0]       product_high [4];
  logic [19:0]       scaled [4];
  logic [11:0]       estimate [4];
  logic [3:0]        clamped;

  logic [48:0]       queue [DEPTH];
  logic [DEPTH-1:0]  entry_clk;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic              head_valid;
  logic [48:0]       head;
  logic [11:0]       index;
  logic [63:0]       head_beat;
  logic [63:0]       egress;
  logic              take;

  // Select between the two columns
  vce_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data <= select ? column1 : column0;
  end

  // Track the pair of each pass word for its reciprocals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= 3'd0;
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      if (load && pass_word) begin
        arrival <= arrival + 3'd1;
      end
      select_valid <= load && pass_word;
      product_valid <= select_valid;
      rounded_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    recip_pair <= recips[32*arrival +: 32];
  end

  // Multiply each part by its reciprocal in two byte halves
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic signed [15:0] sum;
    logic        [15:0] recip;
    logic signed [23:0] low_full;
    logic signed [23:0] high_full;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               over;
    logic               under;

    assign sum = select_data[16*part +: 16];
    assign recip = recip_pair[16*(part/2) +: 16];
    assign low_full = sum * $signed({1'b0, recip[7:0]});
    assign high_full = sum * $signed({1'b0, recip[15:8]});

    always_ff @(posedge clk) begin
      product_low[part] <= low_full;
      product_high[part] <= high_full;
    end

    // Round half up, then clamp to 12 bits in the next cycle
    assign rounded = {product_high[part], 8'd0} + {{8{product_low[part][23]}}, product_low[part]} + 32'sd2048;

    always_ff @(posedge clk) begin
      scaled[part] <= rounded[31:12];
    end

    assign over = !scaled[part][19] && (scaled[part][18:11] != 8'h00);
    assign under = scaled[part][19] && (scaled[part][18:11] != 8'hFF);
    assign clamped[part] = over || under;
    assign estimate[part] = over ? 12'h7FF : (under ? 12'h800 : scaled[part][11:0]);
  end

  // Queue the estimates, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    vce_clock_gate u_gate (
      .clk       (clk),
      .enable    (rounded_valid && (write_pointer[2:0] == entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [48:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= {|clamped, estimate[3], estimate[2], estimate[1], estimate[0]};
    end

    assign queue[entry] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
    end else if (rounded_valid) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  // Form the egress beat and its tag from the beat index
  assign head_valid = write_pointer != read_pointer;
  assign head = queue[read_pointer[2:0]];
  assign head_beat = {head[48], index == 12'hFFF, period, index[6:3], index[8:7], index[11:9], index[2:0], head[47:0]};
  assign egress = {est_tag, est_data};

  // Load the egress register only while est_valid is low. The pass sends at
  // most one beat every two cycles, so est_ready drives just three flops.
  assign take = head_valid && !est_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_data <= 48'd0;
      est_tag <= 16'd0;
      est_valid <= 1'b0;
      read_pointer <= 4'd0;
      index <= 12'd0;
      beat_sent <= 1'b0;
      last_sent <= 1'b0;
    end else begin
      est_valid <= est_valid ? !est_ready : head_valid;
      if (take) begin
        {est_tag, est_data} <= head_beat;
        read_pointer <= read_pointer + 4'd1;
        index <= index + 12'd1;
      end
      beat_sent <= est_valid && est_ready;
      last_sent <= est_valid && est_ready && est_tag[14];
    end
  end

  // Egress rules, checked in simulation only
`ifndef SYNTHESIS
  logic        checking;
  logic        stalled;
  logic [63:0] stalled_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      stalled <= 1'b0;
    end else begin
      checking <= 1'b1;
      if (checking && stalled) begin
        assert (est_valid && egress == stalled_beat)
          else $error("vce_normalizer: egress beat changed before est_ready");
      end
      if (checking) begin
        assert (!(rounded_valid && write_pointer - read_pointer == 4'(DEPTH)))
          else $error("vce_normalizer: estimate written into a full queue");
      end
      stalled <= est_valid && !est_ready;
      stalled_beat <= egress;
    end
  end
`endif

endmodule
