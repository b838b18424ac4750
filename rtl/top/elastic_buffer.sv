// ===========================================================================
// elastic_buffer.sv   Core to link phase buffer, 512 x 64 SRAM
// ===========================================================================

module elastic_buffer (
  // Core side
  input  wire         wr_clk,
  input  wire         wr_rst_n,
  input  wire         wr_count_rst_n,
  input  wire         in_valid,
  input  wire         in_start,
  input  wire         in_last,
  input  wire  [15:0] in_diff,
  output logic [15:0] dropped,

  // Link side
  input  wire         rd_clk,
  input  wire         rd_rst_n,
  output wire         read_open,
  output wire         word_available,
  output wire  [9:0]  word_count,
  output wire         pulse_ready,
  input  wire         word_read,
  output wire  [54:0] word,
  input  wire         last_word_done
);

  // ---------------------------------------------------------------------------
  // Pointers and flush handshake
  // ---------------------------------------------------------------------------

  logic       wr_request;
  logic       wr_acknowledge;
  logic       wr_open;
  logic       wr_hold;
  logic [9:0] wr_ptr;
  logic [9:0] wr_gray;
  logic [9:0] written_pulses;
  logic [9:0] written_gray;
  logic       rd_request;
  logic       rd_acknowledge;
  logic       rd_open;
  logic [9:0] rd_ptr;
  logic [9:0] rd_gray;

  flush_handshake u_wr_flush (
    .clk              (wr_clk),
    .rst_n            (wr_rst_n),
    .peer_request     (rd_request),
    .peer_acknowledge (rd_acknowledge),
    .request          (wr_request),
    .acknowledge      (wr_acknowledge),
    .open             (wr_open),
    .hold_pointers    (wr_hold)
  );

  flush_handshake u_rd_flush (
    .clk              (rd_clk),
    .rst_n            (rd_rst_n),
    .peer_request     (wr_request),
    .peer_acknowledge (wr_acknowledge),
    .request          (rd_request),
    .acknowledge      (rd_acknowledge),
    .open             (rd_open),
    .hold_pointers    ()
  );

  // ---------------------------------------------------------------------------
  // Packing
  // ---------------------------------------------------------------------------

  logic        aligned;
  logic        accept;
  logic [17:0] entry;
  logic [17:0] pack0;
  logic [17:0] pack1;
  logic [1:0]  pack_count;
  logic        pack_flush;
  logic        complete;
  logic [54:0] flush_word;
  logic [54:0] complete_word;
  logic        held_valid;
  logic [54:0] held_word;
  logic        older_valid;
  logic [54:0] older_word;
  logic        word_valid;
  logic [54:0] word_data;

  // Phases before the first gate 0 after a flush are discarded
  assign accept = in_valid && wr_open && (aligned || in_start);
  assign entry  = {in_start, 1'b1, in_diff};

  // Gate 0 closes a part-filled word of a pulse that lost its last gate
  assign pack_flush = accept && in_start && pack_count != 2'd0;
  assign complete   = accept && (in_last || (!pack_flush && pack_count == 2'd2));

  assign flush_word = {1'b0, 18'd0, (pack_count == 2'd2) ? pack1 : 18'd0, pack0};

  always_comb begin
    if (pack_flush) begin
      complete_word = {in_last, 18'd0, 18'd0, entry};
    end else begin
      case (pack_count)
        2'd0:    complete_word = {in_last, 18'd0, 18'd0, entry};
        2'd1:    complete_word = {in_last, 18'd0, entry, pack0};
        default: complete_word = {in_last, entry, pack1, pack0};
      endcase
    end
  end

  // At most one word leaves per cycle. A word that meets an older one, which
  // only happens for a gate that is both first and last, waits one cycle.
  assign older_valid = held_valid || pack_flush;
  assign older_word  = held_valid ? held_word : flush_word;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      aligned    <= 1'b0;
      pack_count <= '0;
      held_valid <= 1'b0;
      word_valid <= 1'b0;
    end else if (!wr_open) begin
      aligned    <= 1'b0;
      pack_count <= '0;
      held_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (accept) begin
        aligned <= 1'b1;
      end
      if (complete) begin
        pack_count <= '0;
      end else if (pack_flush) begin
        pack_count <= 2'd1;
      end else if (accept) begin
        pack_count <= pack_count + 2'd1;
      end
      held_valid <= older_valid && complete;
      word_valid <= older_valid || complete;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (pack_flush || (accept && pack_count == 2'd0)) begin
      pack0 <= entry;
    end
    if (accept && !pack_flush && pack_count == 2'd1) begin
      pack1 <= entry;
    end
    if (older_valid && complete) begin
      held_word <= complete_word;
    end
    word_data <= older_valid ? older_word : complete_word;
  end

  // ---------------------------------------------------------------------------
  // Write
  // ---------------------------------------------------------------------------

  logic [9:0] rd_gray_sync;
  logic       full;
  logic       write;
  logic [9:0] wr_ptr_next;
  logic [9:0] written_next;

  sync_2ff #(.WIDTH(10)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign full         = (wr_gray == {~rd_gray_sync[9:8], rd_gray_sync[7:0]});
  assign write        = word_valid && !full;
  assign wr_ptr_next  = wr_ptr + 10'd1;
  assign written_next = written_pulses + 10'd1;

  // The pointer and pulse count are published at the edge that writes the
  // word, so the link side only sees words already in the array.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr         <= '0;
      written_pulses <= '0;
    end else if (!wr_open) begin
      wr_ptr         <= '0;
      written_pulses <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr_next;
      if (word_data[54]) begin
        written_pulses <= written_next;
      end
    end
  end

  // The soft reset leaves the published pointers alone, so that the link
  // side never reads stale words before it has closed.
  always_ff @(posedge wr_clk or negedge wr_count_rst_n) begin
    if (!wr_count_rst_n) begin
      wr_gray      <= '0;
      written_gray <= '0;
    end else if (!wr_open) begin
      if (!wr_hold) begin
        wr_gray      <= '0;
        written_gray <= '0;
      end
    end else if (write) begin
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
      if (word_data[54]) begin
        written_gray <= written_next ^ (written_next >> 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drop counter
  // ---------------------------------------------------------------------------

  logic [1:0]  lost;
  logic [16:0] dropped_sum;

  assign lost        = 2'(word_data[16]) + 2'(word_data[34]) + 2'(word_data[52]);
  assign dropped_sum = {1'b0, dropped} + {15'd0, lost};

  always_ff @(posedge wr_clk or negedge wr_count_rst_n) begin
    if (!wr_count_rst_n) begin
      dropped <= '0;
    end else if (word_valid && full) begin
      dropped <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic        read;
  logic [63:0] read_data;

  sram_2p_512x32 u_buf_lo (
    .write_clk    (wr_clk),
    .write_enable (write),
    .write_addr   (wr_ptr[8:0]),
    .write_data   (word_data[31:0]),
    .read_clk     (rd_clk),
    .read_enable  (read),
    .read_addr    (rd_ptr[8:0]),
    .read_data    (read_data[31:0])
  );

  sram_2p_512x32 u_buf_hi (
    .write_clk    (wr_clk),
    .write_enable (write),
    .write_addr   (wr_ptr[8:0]),
    .write_data   ({9'd0, word_data[54:32]}),
    .read_clk     (rd_clk),
    .read_enable  (read),
    .read_addr    (rd_ptr[8:0]),
    .read_data    (read_data[63:32])
  );

  assign word = read_data[54:0];

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [9:0] wr_gray_sync;
  logic [9:0] wr_binary;
  logic [9:0] written_gray_sync;
  logic [9:0] done_pulses;
  logic [9:0] done_gray;
  logic [9:0] rd_ptr_next;
  logic [9:0] done_next;
  logic       parity;

  sync_2ff #(.WIDTH(10)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  sync_2ff #(.WIDTH(10)) u_written_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (written_gray),
    .q     (written_gray_sync)
  );

  always_comb begin
    parity = 1'b0;
    for (int i = 9; i >= 0; i--) begin
      parity       = parity ^ wr_gray_sync[i];
      wr_binary[i] = parity;
    end
  end

  assign read_open      = rd_open;
  assign word_available = rd_open && (rd_gray != wr_gray_sync);
  assign word_count     = wr_binary - rd_ptr;
  assign pulse_ready    = rd_open && (written_gray_sync != done_gray);
  assign read           = word_read && word_available;
  assign rd_ptr_next    = rd_ptr + 10'd1;
  assign done_next      = done_pulses + 10'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr      <= '0;
      rd_gray     <= '0;
      done_pulses <= '0;
      done_gray   <= '0;
    end else if (!rd_open) begin
      rd_ptr      <= '0;
      rd_gray     <= '0;
      done_pulses <= '0;
      done_gray   <= '0;
    end else begin
      if (read) begin
        rd_ptr  <= rd_ptr_next;
        rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      end
      if (last_word_done) begin
        done_pulses <= done_next;
        done_gray   <= done_next ^ (done_next >> 1);
      end
    end
  end

endmodule
