module die_state
  import fs_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       abort,
  input  logic [TIME_BITS-1:0]       read_time,

  input  logic                       grant,
  input  logic [WAY_BITS-1:0]        grant_way,
  input  logic [ENTRIES_PER_DIE-1:0] entry_waiter,
  input  logic                       promote_valid,
  input  logic [WAY_BITS-1:0]        promote_way,
  input  logic                       read_sent,
  input  logic                       dataout,
  input  logic                       done,

  output logic                       idle,
  output logic                       ready,
  output logic [WAY_BITS-1:0]        way,
  output logic                       waiter
);

  typedef enum logic [2:0] {
    IDLE,
    GRANTED,
    READING,
    READY,
    TRANSFER
  } state_t;

  state_t               state;
  logic [TIME_BITS-1:0] timer;

  assign idle = state == IDLE;
  assign ready = state == READY;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (grant)
            state <= GRANTED;
        end
        GRANTED: begin
          if (read_sent)
            state <= READING;
        end
        READING: begin
          if (timer[TIME_BITS-1:1] == '0)
            state <= READY;
        end
        READY: begin
          if (dataout)
            state <= TRANSFER;
        end
        TRANSFER: begin
          if (done)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A read time of 0 is taken as 1.
  always_ff @(posedge clk) begin
    if (reset) begin
      timer <= '0;
    end else if (state == GRANTED && read_sent) begin
      timer <= read_time;
    end else if (state == READING) begin
      timer <= timer - 1'b1;
    end
  end

  // The way is kept after an abort, so a late page-done still frees its entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      way <= '0;
      waiter <= 1'b0;
    end else if (idle && grant) begin
      way <= grant_way;
      waiter <= entry_waiter[grant_way] || (promote_valid && promote_way == grant_way);
    end else if (idle || abort || (state == TRANSFER && done)) begin
      waiter <= 1'b0;
    end else if (promote_valid && promote_way == way) begin
      waiter <= 1'b1;
    end
  end

endmodule
