// ===========================================================================
// sample_fifo.sv   ADC to core sample FIFO, 16 flop entries
// ===========================================================================

module sample_fifo (
  // ADC side
  input  wire         wr_clk,
  input  wire         wr_rst_n,
  input  wire         wr_count_rst_n,
  input  wire         wr_valid,
  input  wire         wr_start,
  input  wire         wr_last,
  input  wire  [47:0] wr_sample,

  // Core side
  input  wire         rd_clk,
  input  wire         rd_rst_n,
  input  wire         rd_count_rst_n,
  output wire         rd_valid,
  output wire         rd_start,
  output wire         rd_last,
  output wire  [47:0] rd_sample,
  input  wire         rd_pop,
  output logic [15:0] dropped
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 50;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] entry [DEPTH];

  // ---------------------------------------------------------------------------
  // Pointers and flush handshake
  // ---------------------------------------------------------------------------

  logic             wr_request;
  logic             wr_acknowledge;
  logic             wr_open;
  logic             wr_hold;
  logic [4:0]       wr_ptr;
  logic [4:0]       wr_gray;
  logic [4:0]       rd_gray_sync;
  logic             rd_request;
  logic             rd_acknowledge;
  logic             rd_open;
  logic [4:0]       rd_ptr;
  logic [4:0]       rd_gray;
  logic [4:0]       wr_gray_sync;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic       wr_aligned;
  logic       wr_offered;
  logic       wr_full;
  logic       wr_push;
  logic [4:0] wr_ptr_next;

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

  sync_2ff #(.WIDTH(5)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // Samples before the first start flag after a flush are discarded
  assign wr_offered  = wr_valid & wr_open & (wr_aligned | wr_start);
  assign wr_full     = (wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});
  assign wr_push     = wr_offered & ~wr_full;
  assign wr_ptr_next = wr_ptr + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr     <= '0;
      wr_aligned <= 1'b0;
    end else if (!wr_open) begin
      wr_ptr     <= '0;
      wr_aligned <= 1'b0;
    end else begin
      if (wr_offered) begin
        wr_aligned <= 1'b1;
      end
      if (wr_push) begin
        wr_ptr <= wr_ptr_next;
      end
    end
  end

  // The soft reset leaves the published pointer alone, so that the core
  // side never reads stale entries before it has closed.
  always_ff @(posedge wr_clk or negedge wr_count_rst_n) begin
    if (!wr_count_rst_n) begin
      wr_gray <= '0;
    end else if (!wr_open) begin
      if (!wr_hold) begin
        wr_gray <= '0;
      end
    end else if (wr_push) begin
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      entry[wr_ptr[3:0]] <= {wr_start, wr_last, wr_sample};
    end
  end

  // ---------------------------------------------------------------------------
  // Drop counter
  // ---------------------------------------------------------------------------

  logic [15:0] drop_count;
  logic [15:0] drop_count_next;
  logic [15:0] drop_gray;
  logic [15:0] drop_gray_sync;
  logic [15:0] drop_binary;
  logic        drop_parity;

  assign drop_count_next = drop_count + 16'd1;

  always_ff @(posedge wr_clk or negedge wr_count_rst_n) begin
    if (!wr_count_rst_n) begin
      drop_count <= '0;
      drop_gray  <= '0;
    end else if (wr_offered && wr_full && drop_count != 16'hffff) begin
      drop_count <= drop_count_next;
      drop_gray  <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(16)) u_drop_sync (
    .clk   (rd_clk),
    .rst_n (rd_count_rst_n),
    .d     (drop_gray),
    .q     (drop_gray_sync)
  );

  always_comb begin
    drop_parity = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      drop_parity    = drop_parity ^ drop_gray_sync[i];
      drop_binary[i] = drop_parity;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_count_rst_n) begin
    if (!rd_count_rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= drop_binary;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic             rd_waiting;
  logic             rd_load;
  logic [4:0]       rd_ptr_next;
  logic             head_valid;
  logic [WIDTH-1:0] head;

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

  sync_2ff #(.WIDTH(5)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign rd_waiting  = rd_gray != wr_gray_sync;
  assign rd_load     = rd_waiting && (!head_valid || rd_pop);
  assign rd_ptr_next = rd_ptr + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr     <= '0;
      rd_gray    <= '0;
      head_valid <= 1'b0;
    end else if (!rd_open) begin
      rd_ptr     <= '0;
      rd_gray    <= '0;
      head_valid <= 1'b0;
    end else begin
      if (rd_load) begin
        rd_ptr  <= rd_ptr_next;
        rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      end
      if (rd_load) begin
        head_valid <= 1'b1;
      end else if (rd_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // The head register is the only core register fed by the entry flops. An
  // entry is taken only after the synchronized write pointer has passed it.
  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      head <= entry[rd_ptr[3:0]];
    end
  end

  assign rd_valid  = head_valid;
  assign rd_start  = head[49];
  assign rd_last   = head[48];
  assign rd_sample = head[47:0];

endmodule
