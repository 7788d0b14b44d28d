// Read-add-write pipeline of one soft-buffer bank with forwarding of in-flight writes.
module nias_eng_b_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        can_issue,
  output logic        read_valid,
  output logic [7:0]  read_row,
  output logic        add_valid,
  output logic [7:0]  add_row,
  output logic        write_valid,
  output logic [7:0]  write_row,
  input  logic        issue,
  input  logic [7:0]  issue_row,
  input  logic [63:0] issue_data,
  input  logic [63:0] add_data2,        // a second word of the row in the add stage, added after the first, or 0
  output logic        mem_ce,
  output logic        mem_we,
  output logic [7:0]  mem_row,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,
  output logic        flag_set,
  output logic [7:0]  flag_row,
  input  logic        flag_written,
  output logic        busy
);

  // READ STAGE (data from the macro)
  logic [63:0]     read_data;

  // ADD STAGE
  logic [7:0][7:0] add_data;
  logic            add_forwarded;
  logic [7:0][7:0] add_first;
  logic [7:0][7:0] add_memory;
  logic [7:0]      add_from_write;   // one copy per lane
  logic [7:0]      add_from_post;
  logic [7:0]      add_from_memory;
  logic            forward_write;
  logic            forward_post;
  logic            capture_post;     // a word of the row left the write stage as this one read
  logic [7:0][7:0] add_old;
  logic [7:0][7:0] add_sum;

  // WRITE STAGE
  logic            write_skip;
  logic            write_port;
  logic [63:0]     write_data;

  // POST-WRITE STAGE
  logic            post_valid;
  logic [7:0]      post_row;
  logic [63:0]     post_data;

  // STAGE CLOCKS
  logic            read_clk;
  logic            add_clk;
  logic            write_clk;
  logic            post_clk;

  // A read in cycle t writes in t+3, so a read is refused while a write is on the port.
  // A word of the row in the read or add stage will take its old value from the
  // write or post-write stage, so it may issue without a read on a write cycle
  // (the combiner compares the rows of those two stages).
  // A word that read its old value from the macro skips its write when the next
  // word of its row is one stage behind: that word adds to the forwarded sum and
  // writes it one cycle later, four cycles after the first word's read.
  assign write_port = write_valid && !write_skip;
  assign can_issue  = !write_port;

  assign mem_ce    = issue || write_port;
  assign mem_we    = write_port;
  assign mem_row   = write_port ? write_row : issue_row;
  assign mem_wdata = write_data;

  assign flag_set  = read_valid;
  assign flag_row  = read_row;

  assign busy = read_valid || add_valid || write_valid;

  // Only the valid flags are reset. A stage's data registers load on its
  // gated clock and are read only behind their valid flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      add_valid   <= 1'b0;
      write_valid <= 1'b0;
      write_skip  <= 1'b0;
      post_valid  <= 1'b0;
    end else begin
      read_valid  <= issue;
      add_valid   <= read_valid;
      write_valid <= add_valid;
      write_skip  <= add_valid && !add_forwarded && read_valid && (read_row == add_row);
      post_valid  <= write_valid;
    end
  end

  nias_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row  <= issue_row;
    read_data <= issue_data;
  end

  // FORWARD SELECT
  // The row compare is made one stage early against the words that will be in the
  // write and post-write stages when this word adds. The source priority is
  // resolved here too, and each select is kept once per lane, so that the
  // add stage sees a flat select of low fan-out in the write-back loop.
  assign forward_write = add_valid && (add_row == read_row);
  assign forward_post  = write_valid && (write_row == read_row);
  assign capture_post  = post_valid && (post_row == read_row);

  nias_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gclk        (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_row         <= read_row;
    add_data        <= read_data;
    add_forwarded   <= forward_write || forward_post;
    add_memory      <= capture_post ? post_data : mem_rdata;
    add_from_write  <= {8{forward_write}};
    add_from_post   <= {8{!forward_write && forward_post}};
    add_from_memory <= {8{!forward_write && !forward_post && flag_written}};
  end

  // SATURATING ADDS
  // The first word adds to the old value and the second word to that sum, in the
  // order of the combine loop. A lane that a word does not reach carries 0.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      add_old[lane]   = ({8{add_from_write[lane]}} & write_data[8*lane+:8]) |
                        ({8{add_from_post[lane]}} & post_data[8*lane+:8]) |
                        ({8{add_from_memory[lane]}} & add_memory[lane]);
      add_first[lane] = saturate(add_old[lane], add_data[lane]);
      add_sum[lane]   = saturate(add_first[lane], add_data2[8*lane+:8]);
    end
  end

  function automatic logic [7:0] saturate(input logic [7:0] a, input logic [7:0] b);
    logic signed [8:0] total;
    total = $signed({a[7], a}) + $signed({b[7], b});
    if (total > 9'sd127) begin
      return 8'sd127;
    end else if (total < -9'sd127) begin
      return -8'sd127;
    end else begin
      return total[7:0];
    end
  endfunction

  nias_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row  <= add_row;
    write_data <= add_sum;
  end

  nias_clock_gate u_post_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gclk        (post_clk)
  );

  always_ff @(posedge post_clk) begin
    post_row  <= write_row;
    post_data <= write_data;
  end

  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  // WRITE-BACK AND FORWARDING CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    issue |-> (!write_port || (read_valid && (issue_row == read_row)) || (add_valid && (issue_row == add_row)) ||
               (write_valid && (issue_row == write_row))));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    $past(issue && write_port) |-> (forward_write || forward_post || capture_post));

  // A skipped write leaves its sum to the next word of the row, which takes it
  // forwarded and is written in the next cycle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    (write_valid && write_skip) |-> (add_valid && (add_row == write_row) && (add_from_write == '1)));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    (write_valid && write_skip) |=> (write_port && (write_row == $past(write_row))));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    $past(issue, 3) |-> (write_valid && (write_row == $past(issue_row, 3))));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    (add_valid && write_valid && (write_row == add_row)) |-> (add_old == write_data));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    (add_valid && post_valid && (post_row == add_row) && !(write_valid && (write_row == add_row)))
      |-> (add_old == post_data));

endmodule
