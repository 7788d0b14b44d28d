// Saturating event counters and sticky error flags of the core.
module nias_cfg_status
  import nias_apb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [EVENTS-1:0]        events,
  input  logic                     flag_clear,       // write-1-to-clear strobe
  input  logic [EVENTS-1:0]        flag_clear_mask,
  input  logic                     held_event,
  input  logic                     held_clear,
  output logic [EVENTS-1:0][15:0]  counts,
  output logic [EVENTS-1:0]        flags,
  output logic                     held_flag
);

  // COUNTERS
  for (genvar i = 0; i < EVENTS; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counts[i] <= '0;
      end else if (events[i] && counts[i] != 16'hFFFF) begin
        counts[i] <= counts[i] + 16'd1;
      end
    end
  end

  // ERROR FLAGS
  // An event in the cycle of a clear keeps its flag set, so no event is lost to a clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (flag_clear) begin
      flags <= (flags & ~flag_clear_mask) | events;
    end else begin
      flags <= flags | events;
    end
  end

  // HELD FLAG
  // The event comes registered from the LLR port, so the flag is set at the
  // second clk edge of a held beat. An event in the cycle of a clear is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_flag <= 1'b0;
    end else begin
      held_flag <= (held_flag && !held_clear) || held_event;
    end
  end

endmodule
