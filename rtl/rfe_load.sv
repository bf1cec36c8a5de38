module rfe_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [1:0]   line,
  input  logic [10:0]  base,
  output logic [3:0]   lb_rd_en,
  output logic [10:0]  lb_rd_addr,
  input  logic [3:0]   lb_rd_grant,
  input  logic [3:0]   lb_rd_valid,
  input  logic [38:0]  lb_rd_data0,
  input  logic [38:0]  lb_rd_data1,
  input  logic [38:0]  lb_rd_data2,
  input  logic [38:0]  lb_rd_data3,
  output logic         tm_wr_en,
  output logic [7:0]   tm_addr,
  output logic [255:0] tm_wr_data,
  output logic         busy,
  output logic         done,
  output logic [10:0]  read_count,
  output logic [15:0]  peak,
  output logic [3:0]   parity_error
);

  localparam logic [10:0] LAST_READ = 11'd1365;

  logic [1:0] line_held;

  // line-buffer reads
  logic granted;

  assign granted = |(lb_rd_en & lb_rd_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_held <= 2'd0;
      lb_rd_en <= 4'd0;
      lb_rd_addr <= 11'd0;
      read_count <= 11'd0;
    end else if (start) begin
      line_held <= line;
      lb_rd_en <= 4'b0001 << line;
      lb_rd_addr <= base;
      read_count <= 11'd0;
    end else if (granted) begin
      lb_rd_addr <= lb_rd_addr + 11'd1;
      read_count <= read_count + 11'd1;
      if (read_count == LAST_READ) begin
        lb_rd_en <= 4'd0;
      end
    end
  end

  // returned word
  logic        word_valid;
  logic [38:0] word;
  logic [38:0] returned_word;

  always_comb begin
    case (line_held)
      2'd0: returned_word = lb_rd_data0;
      2'd1: returned_word = lb_rd_data1;
      2'd2: returned_word = lb_rd_data2;
      default: returned_word = lb_rd_data3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= lb_rd_valid[line_held];
    end
  end

  always_ff @(posedge clk) begin
    if (lb_rd_valid[line_held]) begin
      word <= returned_word;
    end
  end

  // lanes and parity
  logic [2:0][11:0] sample;
  logic [2:0]       lane_bad;

  for (genvar l = 0; l < 3; l++) begin : g_lane
    assign sample[l] = word[13*l+11:13*l];
    assign lane_bad[l] = ^word[13*l+12:13*l];
  end

  // a line-buffer word that crosses the end of a transform word completes
  // it and starts the next one in the same cycle
  logic [3:0]        position;
  logic [15:0][11:0] slot;
  logic [15:0][11:0] slot_next;
  logic [15:0][11:0] complete;
  logic              wraps;
  logic [7:0]        tm_word;
  logic              last_write;

  assign wraps = (position >= 4'd13);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      slot_next[j] = slot[j];
      complete[j] = slot[j];
      if (4'(j - position) < 4'd3) begin
        slot_next[j] = sample[4'(j - position)];
        if (j >= position) begin
          complete[j] = sample[4'(j - position)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 4'd0;
      tm_word <= 8'd0;
      tm_wr_en <= 1'b0;
      tm_addr <= 8'd0;
      last_write <= 1'b0;
      parity_error <= 4'd0;
    end else begin
      tm_wr_en <= word_valid & wraps;
      last_write <= word_valid & wraps & (tm_word == 8'd255);
      parity_error <= (word_valid & |lane_bad) ? (4'b0001 << line_held) : 4'd0;
      if (start) begin
        position <= 4'd0;
        tm_word <= 8'd0;
      end else if (word_valid) begin
        position <= position + 4'd3;
        if (wraps) begin
          tm_addr <= tm_word;
          tm_word <= tm_word + 8'd1;
        end
      end
    end
  end

  // point p of the word is sample 2p as I and sample 2p+1 as Q, times 16
  always_ff @(posedge clk) begin
    if (word_valid) begin
      slot <= slot_next;
    end
    if (word_valid & wraps) begin
      for (int p = 0; p < 8; p++) begin
        tm_wr_data[32*p+16 +: 16] <= {complete[2*p], 4'd0};
        tm_wr_data[32*p +: 16] <= {complete[2*p+1], 4'd0};
      end
    end
  end

  // input peak
  logic [2:0][11:0] magnitude;
  logic             magnitude_valid;
  logic [11:0]      peak_magnitude;
  logic [11:0]      larger01;
  logic [11:0]      larger2p;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= word_valid;
    end
  end

  for (genvar l = 0; l < 3; l++) begin : g_magnitude
    always_ff @(posedge clk) begin
      magnitude[l] <= sample[l][11] ? 12'(-sample[l]) : sample[l];
    end
  end

  assign larger01 = (magnitude[0] > magnitude[1]) ? magnitude[0] : magnitude[1];
  assign larger2p = (magnitude[2] > peak_magnitude) ? magnitude[2] : peak_magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_magnitude <= 12'd0;
    end else if (start) begin
      peak_magnitude <= 12'd0;
    end else if (magnitude_valid) begin
      peak_magnitude <= (larger01 > larger2p) ? larger01 : larger2p;
    end
  end

  assign peak = {peak_magnitude, 4'd0};

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      done <= last_write;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
