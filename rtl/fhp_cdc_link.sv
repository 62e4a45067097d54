// One side of the reset handshake that holds a clock-domain crossing down.
module fhp_cdc_link (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] partner_status,   // other domain, asynchronous
  output logic [4:0] status,           // {in_reset, step[1:0], echo[1:0]}
  output logic       link_up,
  output logic       clear
);

  // Steps in Gray code, so that every change moves one bit
  localparam logic [1:0] STEP_RESET = 2'b00;
  localparam logic [1:0] STEP_FLUSH = 2'b01;
  localparam logic [1:0] STEP_CLEAR = 2'b11;
  localparam logic [1:0] STEP_UP = 2'b10;

  logic       partner_in_reset;
  logic [1:0] partner_step;
  logic [1:0] partner_echo;
  logic [1:0] step;
  logic       granted;
  logic       ready;
  logic       settled;

  // HAZARD
  // After a reset a side has forgotten what it sent before, and the partner's synchroniser may still hold
  // older steps, so an answer to an earlier request can arrive late. A side therefore walks through three
  // steps after its reset and waits for each to be echoed. An echo of STEP_CLEAR can only answer the
  // current walk, and only then does the side clear its pointer, because the partner is then down and
  // stays down until it sees STEP_UP. A reset walks the step back one Gray code at a time to keep the
  // partner from sampling a false STEP_UP.

  fhp_sync2 #(
    .WIDTH (5)
  ) u_sync (
    .clk (clk),
    .d   (partner_status),
    .q   ({partner_in_reset, partner_step, partner_echo})
  );

  // OWN STEPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= (step == STEP_CLEAR) ? STEP_FLUSH : STEP_RESET;
      granted <= 1'b0;
      settled <= 1'b0;
    end else begin
      settled <= ready;
      case (step)
        STEP_RESET: begin
          if (partner_echo == STEP_RESET) begin
            step <= STEP_FLUSH;
          end
        end
        STEP_FLUSH: begin
          if (partner_echo == STEP_FLUSH) begin
            step <= STEP_CLEAR;
          end
        end
        STEP_CLEAR: begin
          if (granted) begin
            step <= STEP_UP;
          end else if (partner_echo == STEP_CLEAR) begin
            granted <= 1'b1;
          end
        end
        default: begin
          granted <= 1'b0;
        end
      endcase
    end
  end

  // The echo is the synchronised partner step itself.
  assign status = {~rst_n, step, partner_step};

  // LINK STATE
  // The partner is down while it is in reset or walking. Link-up waits one more cycle so that a pointer
  // cleared just before STEP_UP has settled in the partner's synchroniser.
  assign ready = rst_n & (step == STEP_UP) & (partner_step == STEP_UP) & ~partner_in_reset;
  assign link_up = ready & settled;
  assign clear = partner_in_reset | (partner_step != STEP_UP) | granted
                 | ((step == STEP_CLEAR) & (partner_echo == STEP_CLEAR));

endmodule
