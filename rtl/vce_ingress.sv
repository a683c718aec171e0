// Ingress unpacker

module vce_ingress #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] err_data,
  input  logic [3:0]   err_victim,
  input  logic [1:0]   err_tone,
  input  logic [4:0]   err_sym,
  input  logic [2:0]   err_scale,
  input  logic         err_last,
  input  logic         err_valid,
  output logic         err_ready,

  input  logic         accum_start,
  input  logic         end_request,
  input  logic         abort,
  input  logic         bist_request,
  input  logic [9:0]   reports,

  output logic         beat_go,
  output logic [127:0] beat_data,
  output logic [2:0]   beat_scale,
  output logic [3:0]   beat_victim,
  output logic [1:0]   beat_group,
  output logic [4:0]   beat_sym,
  output logic [9:0]   count,
  output logic         closed
);

  // Edges from one beat_go to the edge that may raise err_ready again
  localparam int WAIT_CYCLES = (LANES == 2) ? 13 : 29;

  logic       beat_clk;
  logic       beat_last;
  logic [4:0] wait_count;
  logic       open;
  logic       open_next;
  logic       end_pending;
  logic       in_report;
  logic       in_report_next;
  logic       report_done;
  logic       close_by_count;
  logic       close_by_end;
  logic       ready_allowed;

  // Capture the offered beat whenever err_ready is high
  vce_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (err_ready),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= err_data;
    beat_victim <= err_victim;
    beat_group <= err_tone;
    beat_sym <= err_sym;
    beat_scale <= err_scale;
    beat_last <= err_last;
  end

  // Report bookkeeping one edge after the acceptance
  assign report_done = beat_go && beat_last;
  assign in_report_next = beat_go ? !beat_last : in_report;
  assign close_by_count = report_done && (reports != 10'd0) && (count + 10'd1 == reports);
  assign close_by_end = end_pending && !in_report_next;
  assign open_next = !bist_request && !abort && (accum_start || (open && !close_by_count && !close_by_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      closed <= 1'b0;
      in_report <= 1'b0;
      end_pending <= 1'b0;
      count <= 10'd0;
    end else begin
      open <= open_next;
      closed <= open && (close_by_count || close_by_end);

      if (abort || accum_start) begin
        in_report <= 1'b0;
      end else begin
        in_report <= in_report_next;
      end

      if (abort) begin
        end_pending <= 1'b0;
      end else if (end_request && (open || accum_start)) begin
        end_pending <= 1'b1;
      end else if (accum_start || close_by_end) begin
        end_pending <= 1'b0;
      end

      if (abort || accum_start) begin
        count <= 10'd0;
      end else if (report_done) begin
        count <= count + 10'd1;
      end
    end
  end

  // Pace the ingress to the bank schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 5'd0;
    end else if (beat_go) begin
      wait_count <= 5'(WAIT_CYCLES);
    end else if (wait_count != 5'd0) begin
      wait_count <= wait_count - 5'd1;
    end
  end

  // Drop err_ready for one cycle on END, so that no beat slips past it
  assign ready_allowed = open_next && (wait_count == 5'd0) && !beat_go && !end_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_ready <= 1'b0;
      beat_go <= 1'b0;
    end else begin
      err_ready <= ready_allowed && !(err_valid && err_ready);
      beat_go <= err_valid && err_ready;
    end
  end

endmodule
