// Per-stream queues of two waiting descriptors and the active descriptor.
module nias_desc_queue
  import nias_pkg::*;
  import nias_desc_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   push_valid,
  input  logic [2:0]             push_stream,
  input  entry_t                 push_entry,
  output logic [NUM_ENGINES-1:0] space,

  input  logic                   take_valid,
  input  logic [2:0]             take_stream,

  output logic [NUM_ENGINES-1:0] head_valid,
  output entry_t                 head [NUM_ENGINES],
  output active_t                active [NUM_ENGINES]
);

  // Two slots per stream with read and write pointers. A take moves only the read
  // pointer, and each slot has its own clock gate, opened only by a push into it.
  for (genvar s = 0; s < NUM_ENGINES; s++) begin : g_stream
    entry_t     slot [2];
    logic [1:0] count;
    logic       read_pointer;
    logic       write_pointer;
    logic       push;
    logic       take;

    assign push          = push_valid && push_stream == 3'(s);
    assign take          = take_valid && take_stream == 3'(s) && count != 2'd0;
    assign space[s]      = 32'(count) != DESC_QUEUE_DEPTH;
    assign head_valid[s] = count != 2'd0;
    assign head[s]       = slot[read_pointer];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count         <= 2'd0;
        read_pointer  <= 1'b0;
        write_pointer <= 1'b0;
      end else begin
        count <= count + {1'b0, push} - {1'b0, take};
        if (push) begin
          write_pointer <= !write_pointer;
        end
        if (take) begin
          read_pointer <= !read_pointer;
        end
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic gated_clk;

      nias_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == 1'(k)),
        .test_enable (scan_en),
        .gclk        (gated_clk)
      );

      entry_t value;

      always_ff @(posedge gated_clk) begin
        value <= push_entry;
      end

      assign slot[k] = value;
    end

    always_ff @(posedge clk) begin
      if (take) begin
        active[s].bank       <= head[s].segment.bank;
        active[s].length     <= head[s].segment.length;
        active[s].last_index <= head[s].segment.last_index;
      end
    end
  end

endmodule
