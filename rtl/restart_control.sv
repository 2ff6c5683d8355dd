module restart_control
  import fs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 abort,
  input  logic                 settings_valid,
  input  logic [TIME_BITS-1:0] read_time,
  input  logic [TIME_BITS-1:0] quiet_time,
  input  logic                 fragment_seen,
  output logic                 hold
);

  typedef enum logic [1:0] {
    WAIT_SETTINGS,
    READ_WAIT,
    QUIET_WAIT,
    RUNNING
  } phase_t;

  phase_t               phase;
  phase_t               phase_next;
  logic [TIME_BITS-1:0] remaining;
  logic [TIME_BITS-1:0] remaining_next;

  always_comb begin
    phase_next = phase;
    remaining_next = remaining;
    case (phase)
      WAIT_SETTINGS: begin
        if (settings_valid) begin
          phase_next = READ_WAIT;
          remaining_next = read_time;
        end
      end
      READ_WAIT: begin
        if (remaining[TIME_BITS-1:1] == '0) begin
          phase_next = QUIET_WAIT;
          remaining_next = quiet_time;
        end else begin
          remaining_next = remaining - 1'b1;
        end
      end
      QUIET_WAIT: begin
        if (fragment_seen)
          remaining_next = quiet_time;
        else if (remaining == '0)
          phase_next = RUNNING;
        else
          remaining_next = remaining - 1'b1;
      end
      default: begin
      end
    endcase
  end

  // a new abort starts the hold again
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      phase <= WAIT_SETTINGS;
      remaining <= '0;
      hold <= 1'b1;
    end else begin
      phase <= phase_next;
      remaining <= remaining_next;
      hold <= phase_next != RUNNING;
    end
  end

endmodule
