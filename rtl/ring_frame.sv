// Ring frame stage
module ring_frame (
  input logic clk,
  input logic rst_n,
  input logic [3:0] node,
  input logic in_valid,
  input logic [7:0] in_data,
  output logic out_valid,
  output logic [7:0] out_data,
  output logic [7:0] index,
  input logic [31:0] read_word,
  input logic read_ok,
  input logic write_ok,
  input logic write_ready,
  output logic write_start,
  output logic [31:0] write_data
);

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_REFUSED = 8'h03;

  logic armed;
  logic take;
  logic [2:0] position;
  logic is_read;
  logic is_write;
  logic answer_data;
  logic answer_status;
  logic [7:0] status;
  logic [7:0] answer;

  // Wait for a gap after reset
  // A node that leaves reset in the middle of a frame must not take the rest of it for a new frame, so it passes nothing
  // until ring_in_valid has been low once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!in_valid) begin
      armed <= 1'b1;
    end
  end

  assign take = in_valid && armed;

  // Count bytes of the current run of valid cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 3'd0;
    end else if (!take) begin
      position <= 3'd0;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  // Decode the command byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_read <= 1'b0;
      is_write <= 1'b0;
    end else if (take && position == 3'd0) begin
      is_read <= in_data[3:0] == node && in_data[7:6] == OP_READ;
      is_write <= in_data[3:0] == node && in_data[7:6] == OP_WRITE;
    end
  end

  // Capture the register index and the write data
  always_ff @(posedge clk) begin
    if (take && position == 3'd1) begin
      index <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      case (position)
        3'd2: write_data[7:0] <= in_data;
        3'd3: write_data[15:8] <= in_data;
        3'd4: write_data[23:16] <= in_data;
        3'd5: write_data[31:24] <= in_data;
        default: ;
      endcase
    end
  end

  // Choose the answer for the byte now at the input
  assign answer_data = is_read && read_ok && position >= 3'd2 && position <= 3'd5;
  assign answer_status = (is_read || is_write) && position == 3'd6;

  always_comb begin
    if (is_read) begin
      status = read_ok ? STATUS_DONE : STATUS_REFUSED;
    end else if (!write_ok) begin
      status = STATUS_REFUSED;
    end else if (!write_ready) begin
      status = STATUS_BUSY;
    end else begin
      status = STATUS_DONE;
    end
  end

  always_comb begin
    case (position)
      3'd2: answer = read_word[7:0];
      3'd3: answer = read_word[15:8];
      3'd4: answer = read_word[23:16];
      3'd5: answer = read_word[31:24];
      default: answer = status;
    endcase
  end

  assign write_start = take && is_write && position == 3'd6 && write_ok && write_ready;

  // Pass the byte or answer in place
  // The ring input reaches this single stage through the answer multiplexer, because each node may add only one stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= answer_data || answer_status ? answer : in_data;
  end

endmodule
