// Two soft buffers of two single-port banks each, with a written flag per word.
module nias_eng_softbuf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       active_owner,
  input  logic             active_buf,
  input  logic             drain_buf,
  input  logic             clear_valid,
  input  logic             clear_buf,
  input  logic [1:0]       comb_ce,
  input  logic [1:0]       comb_we,
  input  logic [1:0][7:0]  comb_row,
  input  logic [1:0][63:0] comb_wdata,
  output logic [1:0][63:0] comb_rdata,
  input  logic [1:0]       flag_set,
  input  logic [1:0][7:0]  flag_row,
  output logic [1:0]       flag_written,
  input  logic             drain_ce,
  input  logic [7:0]       drain_row,
  output logic [1:0][63:0] drain_rdata,
  output logic [1:0]       drain_flags
);

  logic [1:0][499:0]      written;       // 250 rows of two words hold Ncb up to 4,000
  logic [3:0]             macro_ce;
  logic [3:0]             macro_we;
  logic [3:0][7:0]        macro_row;
  logic [3:0][63:0]       macro_wdata;
  logic [3:0][63:0]       macro_rdata;

  // PORT SELECT
  // Write data goes to both buffers ungated, because the drain side never
  // writes. This keeps the owner select off the 256 data inputs.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int bank = 0; bank < 2; bank++) begin
        macro_wdata[2*buffer+bank] = comb_wdata[bank];
        if (active_owner[buffer]) begin
          macro_ce[2*buffer+bank]  = comb_ce[bank];
          macro_we[2*buffer+bank]  = comb_we[bank];
          macro_row[2*buffer+bank] = comb_row[bank];
        end else begin
          macro_ce[2*buffer+bank]  = drain_ce && (drain_buf == buffer[0]);
          macro_we[2*buffer+bank]  = 1'b0;
          macro_row[2*buffer+bank] = drain_row;
        end
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    nias_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[m]),
      .we      (macro_we[m]),
      .addr    (macro_row[m]),
      .wdata   (macro_wdata[m]),
      .rdata   (macro_rdata[m])
    );
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      comb_rdata[bank]  = active_buf ? macro_rdata[2+bank] : macro_rdata[bank];
      drain_rdata[bank] = drain_buf ? macro_rdata[2+bank] : macro_rdata[bank];
    end
  end

  // WRITTEN FLAGS
  // Rows from 250 on are never addressed.
  function automatic logic [8:0] word_index(input logic [7:0] row, input logic bank);
    return {row, bank};
  endfunction

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      flag_written[bank] = written[active_buf][word_index(flag_row[bank], bank[0])];
      drain_flags[bank]  = written[drain_buf][word_index(drain_row, bank[0])];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (clear_valid) begin
        written[clear_buf] <= '0;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (flag_set[bank]) begin
          written[active_buf][word_index(flag_row[bank], bank[0])] <= 1'b1;
        end
      end
    end
  end

  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    !(clear_valid && (|flag_set)));

endmodule
