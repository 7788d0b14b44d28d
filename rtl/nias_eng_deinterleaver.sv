// Input queue of demapped LLRs and split of each entry into its bit streams.
module nias_eng_deinterleaver (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [47:0]          in_llr,
  input  logic                 pop_enable,
  input  logic                 pop_last,
  input  logic                 advance,
  output logic                 pop,
  output logic                 credit,
  output logic                 out_valid,
  output logic                 out_last,
  output logic [5:0][7:0]      out_llr
);

  import nias_pkg::*;

  localparam int PTR_W = $clog2(BE_FIFO_DEPTH);

  logic [47:0]      entries [BE_FIFO_DEPTH];
  logic [PTR_W-1:0] write_index;
  logic [PTR_W-1:0] read_index;
  logic             write_lap;              // toggles at each wrap, so that full and empty differ
  logic             read_lap;
  logic             empty;

  assign empty = (write_index == read_index) && (write_lap == read_lap);
  assign pop   = !empty && pop_enable && (!out_valid || advance);

  // FIFO STORAGE
  for (genvar e = 0; e < BE_FIFO_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [47:0] value;

    nias_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && (write_index == PTR_W'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_llr;
    end

    assign entries[e] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      write_lap   <= 1'b0;
      read_index  <= '0;
      read_lap    <= 1'b0;
      credit      <= 1'b0;
    end else begin
      if (in_valid) begin
        if (write_index == PTR_W'(BE_FIFO_DEPTH - 1)) begin
          write_index <= '0;
          write_lap   <= !write_lap;
        end else begin
          write_index <= write_index + 1'b1;
        end
      end
      if (pop) begin
        if (read_index == PTR_W'(BE_FIFO_DEPTH - 1)) begin
          read_index <= '0;
          read_lap   <= !read_lap;
        end else begin
          read_index <= read_index + 1'b1;
        end
      end
      credit <= pop;
    end
  end

  // STREAM REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_llr   <= '0;
    end else if (pop) begin
      out_valid <= 1'b1;
      out_last  <= pop_last;
      out_llr   <= entries[read_index];
    end else if (advance) begin
      out_valid <= 1'b0;
    end
  end

  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  // The front spends a credit per entry, so a push never meets a full queue.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    in_valid |-> !((write_index == read_index) && (write_lap != read_lap)));

endmodule
