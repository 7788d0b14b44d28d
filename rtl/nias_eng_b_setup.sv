// Start position of each bit stream of a repetition, by an iterative remainder.
module nias_eng_b_setup (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [12:0]     data_res,
  input  logic [11:0]     k0,
  input  logic [11:0]     ncb,
  input  logic [11:0]     filler_start,
  input  logic [9:0]      filler_count,
  output logic            done,
  output logic [5:0][11:0] start_pos,
  output logic [5:0]      start_run1,       // the start lies past the filler
  output logic [2:0]      period            // streams this far apart start at one position, 0 if none do
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    DIVIDE,
    WALK
  } state_t;

  state_t      state;
  logic [3:0]  bit_index;
  logic [2:0]  stream;
  logic        phase;
  logic [11:0] nnf;
  logic [11:0] remainder;
  logic [12:0] shifted;
  logic [11:0] index;
  logic [12:0] sum;
  logic [11:0] filler_end_rank;
  logic [15:0] dividend;
  logic [11:0] rank_k0;
  logic [11:0] first_index;

  // JOB FIELDS
  // The fields are held from the start cycle on, so that the job select in
  // front of this unit ends at these registers.
  logic [12:0] held_data_res;
  logic [11:0] held_k0;
  logic [11:0] held_ncb;
  logic [11:0] held_filler_start;
  logic [9:0]  held_filler_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_data_res     <= '0;
      held_k0           <= '0;
      held_ncb          <= '0;
      held_filler_start <= '0;
      held_filler_count <= '0;
    end else if (start && (state == IDLE)) begin
      held_data_res     <= data_res;
      held_k0           <= k0;
      held_ncb          <= ncb;
      held_filler_start <= filler_start;
      held_filler_count <= filler_count;
    end
  end

  // RANK OF k0 AMONG NON-FILLER POSITIONS
  assign filler_end_rank = held_filler_start + 12'(held_filler_count);

  always_comb begin
    if (held_k0 < held_filler_start) begin
      rank_k0 = held_k0;
    end else if (held_k0 < filler_end_rank) begin
      rank_k0 = held_filler_start;
    end else begin
      rank_k0 = held_k0 - 12'(held_filler_count);
    end
  end

  // Padded to the reach of bit_index, which never passes 12.
  assign dividend = {3'b000, held_data_res};
  assign shifted  = {remainder, dividend[bit_index]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      bit_index <= '0;
      stream    <= '0;
      phase     <= 1'b0;
      nnf       <= '0;
      remainder <= '0;
      index     <= '0;
      sum       <= '0;
      done        <= 1'b0;
      start_pos   <= '0;
      start_run1  <= '0;
      period      <= '0;
      first_index <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          state     <= DIVIDE;
          nnf       <= held_ncb - 12'(held_filler_count);
          remainder <= '0;
          bit_index <= 4'd12;
          index     <= rank_k0;
        end

        // data_res mod nnf, one bit per cycle
        DIVIDE: begin
          if (shifted >= {1'b0, nnf}) begin
            remainder <= 12'(shifted - {1'b0, nnf});
          end else begin
            remainder <= shifted[11:0];
          end
          if (bit_index == 4'd0) begin
            state  <= WALK;
            stream <= '0;
            phase  <= 1'b0;
          end else begin
            bit_index <= bit_index - 4'd1;
          end
        end

        // Index of stream i+1 is index of stream i plus data_res, modulo nnf.
        // Stream t starts where stream 0 does exactly when t times data_res is
        // a multiple of nnf, and then so does every stream t apart.
        WALK: begin
          if (!phase) begin
            start_pos[stream]  <= (index < held_filler_start) ? index : index + 12'(held_filler_count);
            start_run1[stream] <= (index >= held_filler_start);
            if (stream == 3'd0) begin
              first_index <= index;
              period      <= '0;
            end else if ((period == '0) && (index == first_index)) begin
              period <= stream;
            end
            sum                <= {1'b0, index} + {1'b0, remainder};
            phase              <= 1'b1;
            if (stream == 3'd5) begin
              state <= IDLE;
              done  <= 1'b1;
            end
          end else begin
            index  <= (sum >= {1'b0, nnf}) ? 12'(sum - {1'b0, nnf}) : sum[11:0];
            stream <= stream + 3'd1;
            phase  <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
