// One merge stage of the LLR output chain, with the engines of one partition column.
module nias_llr_merge
  import nias_pkg::*;
#(
  parameter int NUM_LOCAL  = 2,
  parameter int FIRST_ENGINE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          up_valid,
  input  logic [127:0]                  up_data,
  input  llr_tag_t                      up_tag,
  output logic                          up_ready,

  input  logic [NUM_LOCAL-1:0]          local_valid,
  input  logic [NUM_LOCAL-1:0][127:0]   local_data,
  input  logic [NUM_LOCAL-1:0][12:0]    local_info,
  output logic [NUM_LOCAL-1:0]          local_ready,

  input  logic [NUM_LOCAL-1:0]          grant,
  input  logic [NUM_LOCAL-1:0]          renew,
  input  logic [1:0]                    west_blocks,
  output logic [NUM_LOCAL-1:0]          done,

  output logic                          out_valid,
  output logic [127:0]                  out_data,
  output llr_tag_t                      out_tag,
  input  logic                          out_ready
);

  // INPUT SELECTION
  // A granted engine starts a block only once every block granted to a western engine
  // has passed this stage, and upstream beats wait while a local block is in progress,
  // so upstream and local beats never arrive in the same cycle and blocks never mix.
  logic                 up_accept;
  logic [NUM_LOCAL-1:0] local_accept;
  logic                 in_valid;
  logic [127:0]         in_data;
  llr_tag_t             in_tag;

  assign up_accept = up_valid && up_ready;

  always_comb begin
    in_valid = up_accept;
    in_data  = up_data;
    in_tag   = up_tag;
    for (int i = 0; i < NUM_LOCAL; i++) begin
      local_accept[i] = local_valid[i] && local_ready[i];
      if (local_accept[i]) begin
        in_valid     = 1'b1;
        in_data      = local_data[i];
        in_tag.seq   = local_info[i][12:2];
        in_tag.last  = local_info[i][1];
        in_tag.first = local_info[i][0];
        in_tag.stream = 3'(FIRST_ENGINE + i);
      end
    end
  end

  // TWO-ENTRY STAGE
  logic         skid_valid;
  logic [127:0] skid_data;
  llr_tag_t     skid_tag;
  logic         out_fire;
  logic [1:0]   occupancy_next;
  logic         room;

  assign out_fire       = out_valid && out_ready;
  assign occupancy_next = {1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, in_valid} - {1'b0, out_fire};
  assign room           = occupancy_next <= 2'd1;

  // Copies of skid_valid drive the output multiplexer, a quarter of the word each.
  logic       skid_next;
  logic [3:0] skid_select;

  always_comb begin
    skid_next = skid_valid;
    if (out_fire || !out_valid) begin
      skid_next = skid_valid && in_valid;
    end else if (in_valid) begin
      skid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      skid_select <= '0;
    end else begin
      skid_valid  <= skid_next;
      skid_select <= {4{skid_next}};
      if (out_fire || !out_valid) begin
        out_valid <= skid_valid || in_valid;
      end
    end
  end

  // The skid register takes every arriving beat, and out_ready only opens the clock gate
  // of the output register, so the ready input drives one gate and no data multiplexer.
  logic         load;
  logic [127:0] next_data;
  llr_tag_t     next_tag;
  logic         skid_clk;
  logic         out_clk;

  assign load      = out_ready || !out_valid;
  assign next_tag = skid_select[0] ? skid_tag : in_tag;

  for (genvar k = 0; k < 4; k++) begin : g_select
    assign next_data[32 * k +: 32] = skid_select[k] ? skid_data[32 * k +: 32] : in_data[32 * k +: 32];
  end

  nias_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  nias_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_tag  <= in_tag;
  end

  always_ff @(posedge out_clk) begin
    out_data <= next_data;
    out_tag  <= next_tag;
  end

  // WESTERN BLOCKS PASSED
  logic [1:0] passed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed <= 2'd0;
    end else if (up_accept && up_tag.last) begin
      passed <= passed + 2'd1;
    end
  end

  // READY
  logic [NUM_LOCAL-1:0] finished;
  logic [NUM_LOCAL-1:0] started;
  logic [NUM_LOCAL-1:0] started_next;
  logic [NUM_LOCAL-1:0] last_accept;

  always_comb begin
    for (int i = 0; i < NUM_LOCAL; i++) begin
      last_accept[i]  = local_accept[i] && local_info[i][1];
      started_next[i] = (started[i] || local_accept[i]) && !last_accept[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_ready    <= 1'b0;
      local_ready <= '0;
      finished    <= '0;
      started     <= '0;
      done        <= '0;
    end else begin
      up_ready <= room && started_next == '0;
      started  <= started_next;
      for (int i = 0; i < NUM_LOCAL; i++) begin
        if (!grant[i] || renew[i]) begin
          finished[i] <= 1'b0;
        end else if (last_accept[i]) begin
          finished[i] <= 1'b1;
        end
        local_ready[i] <= grant[i] && (renew[i] || !finished[i]) && !last_accept[i] && room
                       && (started_next[i] || passed == west_blocks);
        done[i] <= last_accept[i];
      end
    end
  end

endmodule
