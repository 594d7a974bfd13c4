// Sequential divider

module ribs_divider #(
  parameter int WIDTH = 53,
  parameter int LOW = 34,
  localparam int STEP_BITS = $clog2(WIDTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 wide,
  input  logic [STEP_BITS-1:0] steps,
  input  logic [WIDTH-1:0]     dividend,
  input  logic [WIDTH-1:0]     divisor,
  output logic                 done,
  output logic [WIDTH-1:0]     quotient,
  output logic [WIDTH-1:0]     remainder
);

  // Restoring division, one quotient bit a step. The dividend's significant bits must sit at
  // the top of the word, so a short division runs only as many steps as it has bits. The
  // divisor is not latched and must stay stable while busy is high.
  // A narrow division (divisor below 2^(LOW-2)) takes one cycle a step on the low part of the
  // subtractor. A wide one takes two, with the borrow between the parts in a register, so no
  // path carries through the whole width. The low part forms its upper half for both borrows
  // and picks one, so a step's borrow runs through half of it.
  localparam int SPLIT = LOW / 2;

  logic                 busy;
  logic                 wide_run;
  logic                 second;
  logic [STEP_BITS-1:0] count;
  logic [WIDTH-1:0]     partial;
  logic [WIDTH-1:0]     shifter;
  logic [WIDTH:0]       shifted;
  logic [SPLIT:0]       low_lower;
  logic [LOW-SPLIT:0]   low_upper;
  logic [LOW-SPLIT:0]   low_upper_borrowed;
  logic [LOW:0]         low_trial;
  logic [WIDTH-LOW+1:0] high_trial;
  logic [LOW-1:0]       low_result;
  logic                 low_borrow;
  logic                 fits;
  logic                 step;
  logic [WIDTH-1:0]     fitted;
  logic                 step_load;
  logic                 clk_step;
  logic                 clk_low;

  assign shifted = {partial, shifter[WIDTH-1]};
  assign low_lower = {1'b0, shifted[SPLIT-1:0]} - {1'b0, divisor[SPLIT-1:0]};
  assign low_upper = {1'b0, shifted[LOW-1:SPLIT]} - {1'b0, divisor[LOW-1:SPLIT]};
  assign low_upper_borrowed = {1'b0, shifted[LOW-1:SPLIT]} + {1'b1, ~divisor[LOW-1:SPLIT]};
  assign low_trial = {low_lower[SPLIT] ? low_upper_borrowed : low_upper, low_lower[SPLIT-1:0]};
  assign high_trial = {1'b0, shifted[WIDTH:LOW]} - {2'b0, divisor[WIDTH-1:LOW]}
                      - (WIDTH - LOW + 2)'(low_borrow);

  // Choose the step's outcome by the width in use
  always_comb begin
    if (wide_run) begin
      fits = !high_trial[WIDTH-LOW+1];
      fitted = {high_trial[WIDTH-LOW-1:0], low_result};
      step = second;
    end else begin
      fits = !low_trial[LOW];
      fitted = WIDTH'(low_trial[LOW-1:0]);
      step = 1'b1;
    end
  end

  // Step control
  assign step_load = start || (busy && step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      wide_run <= 1'b0;
      second <= 1'b0;
    end else begin
      done <= busy && step && count == STEP_BITS'(1);
      if (start) begin
        wide_run <= wide;
        second <= 1'b0;
      end else if (busy && step) begin
        second <= 1'b0;
      end else if (busy) begin
        second <= 1'b1;
      end
    end
  end

  clock_gate #(.DRIVE(4)) u_step_gate (
    .CLK  (clk),
    .EN   (step_load),
    .TE   (scan_en),
    .GCLK (clk_step)
  );

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= steps;
    end else begin
      busy <= count != STEP_BITS'(1);
      count <= count - STEP_BITS'(1);
    end
  end

  // Subtract and shift
  always_ff @(posedge clk_step) begin
    if (start) begin
      partial <= '0;
      shifter <= dividend;
    end else begin
      partial <= fits ? fitted : shifted[WIDTH-1:0];
      shifter <= {shifter[WIDTH-2:0], fits};
    end
  end

  // Keep the low part of a wide step
  clock_gate #(.DRIVE(2)) u_low_gate (
    .CLK  (clk),
    .EN   (busy && !step),
    .TE   (scan_en),
    .GCLK (clk_low)
  );

  always_ff @(posedge clk_low) begin
    low_result <= low_trial[LOW-1:0];
    low_borrow <= low_trial[LOW];
  end

  assign quotient = shifter;
  assign remainder = partial;

  // Check the caller's side of the contract
  assert property (@(posedge clk) disable iff (!rst_n) busy |-> !start);
  assert property (@(posedge clk) disable iff (!rst_n) busy && $past(busy) |-> $stable(divisor));
  assert property (@(posedge clk) disable iff (!rst_n) start |-> steps != '0 && steps <= STEP_BITS'(WIDTH));
  assert property (@(posedge clk) disable iff (!rst_n)
    busy && !wide_run |-> shifted[WIDTH:LOW-1] == '0 && divisor[WIDTH-1:LOW-2] == '0);

endmodule
