module ocu_registers
  import ocu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        request,
  input  logic        held_write,
  input  logic [5:0]  held_word,
  input  logic [3:0]  held_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  input  logic        init_done,
  input  logic        idle,
  input  logic [10:0] occupancy,
  input  logic        command_accepted,
  input  logic        command_rejected,
  input  logic        valid_completion,
  input  logic        forward_pulse,
  input  logic        hold_pulse,
  input  logic        err_free,
  input  logic        err_held,
  input  logic        err_duplicate,

  output logic        accept_next
);

  localparam logic [5:0] WORD_CONTROL = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_ERRORS = 6'h02;
  localparam logic [5:0] WORD_COMMANDS = 6'h03;
  localparam logic [5:0] WORD_COMPLETIONS = 6'h04;
  localparam logic [5:0] WORD_FORWARDS = 6'h05;
  localparam logic [5:0] WORD_HOLDS = 6'h06;
  localparam logic [5:0] WORD_REJECTS = 6'h07;
  localparam logic [5:0] WORD_DROPPED = 6'h08;
  localparam logic [5:0] WORD_OCCUPANCY = 6'h09;
  localparam logic [5:0] WORD_CONFIG = 6'h0A;
  localparam logic [31:0] CONFIG_VALUE = {16'd1024, 12'd0, 4'(WAYS)};

  logic        request_seen;
  logic        perform;
  logic        write_control;
  logic        write_errors;
  logic        clear_counters;
  logic        accept;
  logic [3:0]  errors;
  logic [3:0]  error_events;
  logic [31:0] commands;
  logic [31:0] completions;
  logic [31:0] forwards;
  logic [31:0] holds;
  logic [31:0] rejects;
  logic [31:0] dropped;
  logic [31:0] read_value;
  logic        dropped_event;
  logic        completion_event;
  logic        forward_event;
  logic        hold_event;

  ocu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // the held fields are read only in the cycle the synchronized request first shows
  assign perform = request_seen & ~core_ack;
  assign write_control = perform & held_write & (held_word == WORD_CONTROL);
  assign write_errors = perform & held_write & (held_word == WORD_ERRORS);
  assign clear_counters = write_control & held_wdata[1];
  assign accept_next = write_control ? held_wdata[0] : accept;
  // hazard events are registered before they reach the counters, which sit far from the partition
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_events <= '0;
      dropped_event <= 1'b0;
      completion_event <= 1'b0;
      forward_event <= 1'b0;
      hold_event <= 1'b0;
    end else begin
      error_events <= {err_duplicate, err_held, err_free, command_rejected};
      dropped_event <= err_free | err_held | err_duplicate;
      completion_event <= valid_completion;
      forward_event <= forward_pulse;
      hold_event <= hold_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_seen;
    end
  end

  // control and sticky errors
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept <= 1'b1;
      errors <= '0;
    end else begin
      accept <= accept_next;
      if (write_errors) begin
        errors <= (errors & ~held_wdata[3:0]) | error_events;
      end else begin
        errors <= errors | error_events;
      end
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!reset_n || clear_counters) begin
      commands <= '0;
      completions <= '0;
      forwards <= '0;
      holds <= '0;
      rejects <= '0;
      dropped <= '0;
    end else begin
      commands <= commands + 32'(command_accepted);
      completions <= completions + 32'(completion_event);
      forwards <= forwards + 32'(forward_event);
      holds <= holds + 32'(hold_event);
      rejects <= rejects + 32'(command_rejected);
      dropped <= dropped + 32'(dropped_event);
    end
  end

  always_comb begin
    case (held_word)
      WORD_CONTROL: read_value = {31'd0, accept};
      WORD_STATUS: read_value = {30'd0, idle, init_done};
      WORD_ERRORS: read_value = {28'd0, errors};
      WORD_COMMANDS: read_value = commands;
      WORD_COMPLETIONS: read_value = completions;
      WORD_FORWARDS: read_value = forwards;
      WORD_HOLDS: read_value = holds;
      WORD_REJECTS: read_value = rejects;
      WORD_DROPPED: read_value = dropped;
      WORD_OCCUPANCY: read_value = {21'd0, occupancy};
      WORD_CONFIG: read_value = CONFIG_VALUE;
      default: read_value = '0;
    endcase
  end

  // read data has no reset, so that a core reset never changes it while the port may be sampling it
  always_ff @(posedge clk) begin
    if (perform) begin
      core_rdata <= read_value;
    end
  end

  one_error_per_completion: assert property (@(posedge clk) disable iff (!reset_n)
    $onehot0({err_free, err_held, err_duplicate}));

endmodule
