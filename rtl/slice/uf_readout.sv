// Packs labels two to a word and sends the label tile against collector credits.
module uf_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] tile_id,
  input  logic        label_push,
  input  logic [8:0]  label,
  output logic        label_ready,
  input  logic        l_credit,
  output logic        l_request,
  output logic        l_valid,
  output logic [31:0] l_data,
  output logic        l_last,
  output logic        done
);

  logic        header_sent;
  logic [3:0]  credits;
  logic [8:0]  beats;
  logic        half_valid;
  logic [8:0]  half;
  logic [31:0] buffer [2];
  logic [1:0]  buffer_count;
  logic        buffer_read;
  logic        buffer_write;
  logic        word_push;
  logic        send_header;
  logic        send_word;
  logic        send;

  // PACKING
  assign word_push = label_push && half_valid;
  assign label_ready = buffer_count < 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else if (start) begin
      half_valid <= 1'b0;
    end else if (label_push) begin
      half_valid <= !half_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (label_push && !half_valid) begin
      half <= label;
    end
    if (word_push) begin
      buffer[buffer_write] <= {7'd0, label, 7'd0, half};
    end
  end

  // SENDING
  assign send_header = l_request && (credits != 4'd0);
  assign send_word = header_sent && (buffer_count != 2'd0) && (credits != 4'd0);
  assign send = send_header || send_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_request <= 1'b0;
      header_sent <= 1'b0;
      credits <= 4'd0;
      beats <= '0;
      buffer_count <= '0;
      buffer_read <= 1'b0;
      buffer_write <= 1'b0;
      l_valid <= 1'b0;
      l_last <= 1'b0;
      done <= 1'b0;
    end else begin
      // Credits left from the previous tile are dropped when a new one starts.
      credits <= start ? 4'(l_credit) : credits + 4'(l_credit) - 4'(send);
      buffer_count <= buffer_count + 2'(word_push) - 2'(send_word);
      if (word_push) begin
        buffer_write <= !buffer_write;
      end
      if (send_word) begin
        buffer_read <= !buffer_read;
      end
      if (start) begin
        l_request <= 1'b1;
        header_sent <= 1'b0;
        beats <= '0;
      end else if (send_header) begin
        l_request <= 1'b0;
        header_sent <= 1'b1;
      end
      if (send_word) begin
        beats <= beats + 9'd1;
      end
      l_valid <= send;
      l_last <= send_word && (beats == 9'd255);
      done <= l_valid && l_last;
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      l_data <= {16'd0, tile_id};
    end else if (send_word) begin
      l_data <= buffer[buffer_read];
    end
  end

endmodule
