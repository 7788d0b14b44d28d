// Per-stream queues of two waiting descriptors and the active descriptor.
module nias_desc_queue
  import nias_pkg::*;
  import nias_desc_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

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

  entry_t     second [NUM_ENGINES];
  logic [1:0] count [NUM_ENGINES];

  for (genvar s = 0; s < NUM_ENGINES; s++) begin : g_stream
    logic push;
    logic take;

    assign push          = push_valid && push_stream == 3'(s);
    assign take          = take_valid && take_stream == 3'(s) && count[s] != 2'd0;
    assign space[s]      = 32'(count[s]) != DESC_QUEUE_DEPTH;
    assign head_valid[s] = count[s] != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[s] <= 2'd0;
      end else begin
        count[s] <= count[s] + {1'b0, push} - {1'b0, take};
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        active[s] <= head[s].active;
      end
    end

    // Entries shift towards the head on a take; a push lands behind the remaining one.
    always_ff @(posedge clk) begin
      case ({push, take})
        2'b10: begin
          if (count[s] == 2'd0) begin
            head[s] <= push_entry;
          end else begin
            second[s] <= push_entry;
          end
        end
        2'b01: begin
          head[s] <= second[s];
        end
        2'b11: begin
          if (count[s] == 2'd1) begin
            head[s] <= push_entry;
          end else begin
            head[s]   <= second[s];
            second[s] <= push_entry;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
