// Front-end clock presence, loss and realignment, offsets and masks, and capture completion in the core domain.
module frontend_monitor #(
  parameter FRONT_ENDS = 4
) (
  input  wire                     core_clock,
  input  wire                     core_reset,
  input  wire                     configuration_reset,

  // front-end status
  input  wire [FRONT_ENDS-1:0]    clock_activity,
  input  wire [FRONT_ENDS-1:0]    capture_ready,
  input  wire [FRONT_ENDS-1:0]    aligned,
  input  wire [FRONT_ENDS*16-1:0] sample_offset,
  input  wire [FRONT_ENDS*4-1:0]  arrival_position,
  input  wire [FRONT_ENDS-1:0]    check_error,
  input  wire [FRONT_ENDS-1:0]    capture_written,
  input  wire [FRONT_ENDS-1:0]    capture_late,

  // front-end control
  output wire [FRONT_ENDS-1:0]    clock_stop,
  output wire [FRONT_ENDS-1:0]    divider_reset,
  output wire [FRONT_ENDS-1:0]    fe_hold_reset,
  output wire [FRONT_ENDS-1:0]    align_enable,
  output wire [FRONT_ENDS*8-1:0]  align_latency,
  output wire [FRONT_ENDS*4-1:0]  align_position,
  output wire [FRONT_ENDS*8-1:0]  align_shift,

  // trigger
  input  wire                     ref_ready,
  input  wire                     trigger_idle,
  input  wire                     trigger_report,
  output reg                      trigger_request,

  // sequencer and registers
  input  wire                     capture_request,
  input  wire [FRONT_ENDS-1:0]    capture_set,
  output reg                      capture_done,
  output reg                      capture_aborted,
  input  wire [7:0]               adc_latency,
  input  wire [FRONT_ENDS*3-1:0]  nominal_phase,
  input  wire [FRONT_ENDS-1:0]    nominal_phase_write,
  input  wire [FRONT_ENDS-1:0]    fe_realign,
  output wire [FRONT_ENDS-1:0]    fe_usable,
  output wire [FRONT_ENDS-1:0]    fe_lost,
  output wire [FRONT_ENDS-1:0]    fe_aligned,
  output wire [FRONT_ENDS-1:0]    fe_clock_present,
  output wire [FRONT_ENDS-1:0]    event_clock_lost,
  output wire [FRONT_ENDS-1:0]    event_offset_changed,
  output wire [FRONT_ENDS-1:0]    event_check_error,
  output reg                      event_ref_reset,
  output wire [FRONT_ENDS*16-1:0] fe_offset
);

  // 1 us at 50 MHz, and the toggles that make a clock present
  localparam [5:0] GAP_LIMIT       = 6'd50;
  localparam [6:0] PRESENT_TOGGLES = 7'd64;
  localparam [3:0] STEP_CYCLES     = 4'd8;
  localparam [11:0] ALIGN_TIMEOUT  = 12'd4095;

  localparam [2:0] STATE_ABSENT  = 3'd0;
  localparam [2:0] STATE_STOP    = 3'd1;
  localparam [2:0] STATE_DIVIDER = 3'd2;
  localparam [2:0] STATE_RESTART = 3'd3;
  localparam [2:0] STATE_START   = 3'd4;
  localparam [2:0] STATE_RELEASE = 3'd5;
  localparam [2:0] STATE_ALIGN   = 3'd6;
  localparam [2:0] STATE_ALIGNED = 3'd7;

  // REF RESET
  reg ref_ready_previous;

  always @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      ref_ready_previous <= 1'b0;
      event_ref_reset    <= 1'b0;
    end else begin
      ref_ready_previous <= ref_ready;
      event_ref_reset    <= ref_ready_previous && !ref_ready;
    end

  wire acquisition_active;

  // PER FRONT END
  wire [FRONT_ENDS-1:0] present;
  wire [FRONT_ENDS-1:0] in_aligned;
  wire [FRONT_ENDS-1:0] offset_mismatch;

  genvar front_end;
  generate
    for (front_end = 0; front_end < FRONT_ENDS; front_end = front_end + 1) begin : front_ends

      // CLOCK PRESENCE
      reg        activity_previous;
      reg [5:0]  gap;
      reg [6:0]  toggles;
      reg        clock_present;
      reg [2:0]  state;
      reg [3:0]  step;
      reg [11:0] align_time;
      reg        realign_request;

      wire sequencing = state == STATE_STOP || state == STATE_DIVIDER
                     || state == STATE_RESTART || state == STATE_START;
      wire activity_change = clock_activity[front_end] ^ activity_previous;
      wire gap_expired = !sequencing && !activity_change && gap == GAP_LIMIT;
      wire clock_gone = clock_present && gap_expired;
      wire failed = (check_error[front_end] && state != STATE_ABSENT)
                 || (state == STATE_ALIGN && align_time == ALIGN_TIMEOUT);

      always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
          activity_previous <= 1'b0;
          gap               <= 6'd0;
          toggles           <= 7'd0;
          clock_present     <= 1'b0;
        end else begin
          activity_previous <= clock_activity[front_end];
          // The capture clock stops for a few hundred ns while the divider
          // restarts, so the gap timer is held then.
          if (sequencing || activity_change)
            gap <= 6'd0;
          else if (gap != GAP_LIMIT)
            gap <= gap + 6'd1;

          if (failed || gap_expired) begin
            clock_present <= 1'b0;
            toggles       <= 7'd0;
          end else if (activity_change && toggles != PRESENT_TOGGLES) begin
            toggles <= toggles + 7'd1;
            if (toggles == PRESENT_TOGGLES - 7'd1)
              clock_present <= 1'b1;
          end
        end

      // LOSS AND REALIGNMENT
      reg        stop;
      reg        divider_hold;
      reg        hold_reset;
      reg        enable;
      reg [7:0]  latency;
      reg [3:0]  position;
      reg [7:0]  shift;
      reg [2:0]  phase;
      reg        nominal;
      reg        realigning;
      reg        lost;
      reg        in_state_aligned;
      reg        mismatch;
      reg        adopt_offset;
      reg        offset_taken;
      reg        tracking;
      reg [15:0] offset;
      reg [3:0]  offset_position;
      reg        lost_event;
      reg        changed_event;
      reg        error_event;
      reg [3:0]  reference_position;
      reg [7:0]  reference_shift;
      reg        reference_valid;

      wire        use_nominal = !reference_valid || (adopt_offset && mismatch);

      // Arrival u = q - 12 k in bit positions, continuous across word edges,
      // compared with the reference arrival.
      wire [7:0]  offset_shift  = offset[7:0] - latency - 8'd1;
      wire [7:0]  shift_change  = offset_shift - reference_shift;
      wire [11:0] arrival_move  = {8'd0, offset_position} - {8'd0, reference_position}
                                - {{2{shift_change[7]}}, shift_change, 2'b00}
                                - {{1{shift_change[7]}}, shift_change, 3'b000};
      wire        arrival_far   = $signed(arrival_move) >= 12'sd6 || $signed(arrival_move) <= -12'sd6;
      wire        arrival_near  = $signed(arrival_move) < 12'sd4 && $signed(arrival_move) > -12'sd4;

      // Word shift that the nominal rule gives for the same arrival position
      wire [4:0]  phase_double  = {1'b0, phase, 1'b0};
      wire [7:0]  nominal_shift = ({1'b0, offset_position} >= phase_double + 5'd6) ? 8'd1
                                : ({1'b0, offset_position} + 5'd6 < phase_double) ? 8'hFF : 8'd0;

      // A move of 4 or 5 positions is taken only where the nominal rule agrees.
      wire        arrival_ambiguous = arrival_far || (!arrival_near && offset_shift != nominal_shift);

      always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
          state            <= STATE_ABSENT;
          step             <= 4'd0;
          align_time       <= 12'd0;
          realign_request  <= 1'b0;
          stop             <= 1'b0;
          divider_hold     <= 1'b0;
          hold_reset       <= 1'b1;
          enable           <= 1'b0;
          latency          <= 8'd0;
          position         <= 4'd0;
          shift            <= 8'd0;
          phase            <= 3'd0;
          nominal          <= 1'b0;
          realigning       <= 1'b0;
          lost             <= 1'b1;
          in_state_aligned <= 1'b0;
          mismatch         <= 1'b0;
          adopt_offset     <= 1'b0;
          offset_taken     <= 1'b0;
          tracking         <= 1'b0;
          offset           <= 16'd0;
          offset_position  <= 4'd0;
          lost_event       <= 1'b0;
          changed_event    <= 1'b0;
          error_event      <= 1'b0;
        end else begin
          lost_event    <= clock_gone;
          changed_event <= 1'b0;
          error_event   <= failed || capture_late[front_end];
          offset_taken  <= 1'b0;
          if (step != STEP_CYCLES)
            step <= step + 4'd1;

          if (fe_realign[front_end]) begin
            realign_request <= 1'b1;
            adopt_offset    <= 1'b1;
          end

          if (clock_gone || failed) begin
            state            <= STATE_ABSENT;
            stop             <= 1'b0;
            divider_hold     <= 1'b0;
            hold_reset       <= 1'b1;
            enable           <= 1'b0;
            lost             <= 1'b1;
            in_state_aligned <= 1'b0;
            tracking         <= 1'b0;
          end else
            case (state)
              STATE_ABSENT: begin
                hold_reset       <= 1'b1;
                enable           <= 1'b0;
                in_state_aligned <= 1'b0;
                realign_request  <= 1'b0;
                if (clock_present) begin
                  state <= STATE_STOP;
                  stop  <= 1'b1;
                  step  <= 4'd0;
                end
              end

              // Edge clock stopped, divider reset and released, edge clock
              // restarted, each step held for STEP_CYCLES core cycles.
              STATE_STOP:
                if (step == STEP_CYCLES) begin
                  state        <= STATE_DIVIDER;
                  divider_hold <= 1'b1;
                  step         <= 4'd0;
                end
              STATE_DIVIDER:
                if (step == STEP_CYCLES) begin
                  state        <= STATE_RESTART;
                  divider_hold <= 1'b0;
                  step         <= 4'd0;
                end
              STATE_RESTART:
                if (step == STEP_CYCLES) begin
                  state <= STATE_START;
                  stop  <= 1'b0;
                  step  <= 4'd0;
                end
              STATE_START:
                if (step == STEP_CYCLES) begin
                  state      <= STATE_RELEASE;
                  hold_reset <= 1'b0;
                end

              // The parameters are latched while align_enable is low and
              // held from the cycle before it rises. With no valid reference,
              // or at FE_REALIGN of a flagged front end, the reference is the
              // nominal phase.
              STATE_RELEASE:
                if (capture_ready[front_end] && !enable) begin
                  state        <= STATE_ALIGN;
                  enable       <= 1'b1;
                  align_time   <= 12'd0;
                  adopt_offset <= fe_realign[front_end];
                end else begin
                  enable     <= 1'b0;
                  latency    <= adc_latency;
                  phase      <= nominal_phase[3*front_end +: 3];
                  realigning <= adopt_offset;
                  nominal    <= use_nominal;
                  position   <= use_nominal ? {nominal_phase[3*front_end +: 3], 1'b0} : reference_position;
                  shift      <= use_nominal ? 8'd0 : reference_shift;
                end

              STATE_ALIGN:
                if (!capture_ready[front_end]) begin
                  state <= STATE_RELEASE;
                  lost  <= 1'b1;
                end else if (realign_request && !acquisition_active) begin
                  state      <= STATE_ABSENT;
                  hold_reset <= 1'b1;
                end else if (aligned[front_end]) begin
                  state           <= STATE_ALIGNED;
                  offset          <= sample_offset[16*front_end +: 16];
                  offset_position <= arrival_position[4*front_end +: 4];
                  offset_taken    <= 1'b1;
                end else if (ref_ready && align_time != ALIGN_TIMEOUT)
                  align_time <= align_time + 12'd1;

              default: begin
                in_state_aligned <= 1'b1;
                offset           <= sample_offset[16*front_end +: 16];
                offset_position  <= arrival_position[4*front_end +: 4];
                if (!capture_ready[front_end]) begin
                  state            <= STATE_RELEASE;
                  lost             <= 1'b1;
                  in_state_aligned <= 1'b0;
                  tracking         <= 1'b0;
                end else if (realign_request && !acquisition_active) begin
                  state            <= STATE_ABSENT;
                  hold_reset       <= 1'b1;
                  enable           <= 1'b0;
                  in_state_aligned <= 1'b0;
                  tracking         <= 1'b0;
                end else if (!aligned[front_end]) begin
                  // A ref reset: the domain realigns by itself from its own
                  // last accepted marker.
                  state            <= STATE_ALIGN;
                  in_state_aligned <= 1'b0;
                  align_time       <= 12'd0;
                  tracking         <= 1'b0;
                end
              end
            endcase

          // OFFSET CHECK
          // An alignment from the nominal phase becomes the reference, and
          // clears a flag only when FE_REALIGN asked for it. Any other is
          // checked against the reference, and an ambiguous word shift keeps
          // the front end lost until FE_REALIGN.
          if (offset_taken) begin
            nominal <= 1'b0;
            if (nominal) begin
              mismatch <= mismatch && !realigning;
              lost     <= mismatch && !realigning;
              tracking <= !mismatch || realigning;
            end else if (arrival_ambiguous) begin
              mismatch      <= 1'b1;
              lost          <= 1'b1;
              changed_event <= 1'b1;
            end else begin
              lost     <= mismatch;
              tracking <= !mismatch;
            end
          end
        end

      // REFERENCE
      // Kept from configuration, so a slip across a core reset or the board
      // pin is still caught. It follows the accepted markers while aligned.
      // A write of NOMINAL_PHASE makes the next alignment from the core use
      // the nominal rule, and one that raced the latched phase is not valid.
      always @(posedge core_clock or posedge configuration_reset)
        if (configuration_reset) begin
          reference_position <= 4'd0;
          reference_shift    <= 8'd0;
          reference_valid    <= 1'b0;
        end else begin
          if (tracking || (offset_taken && nominal)) begin
            reference_position <= offset_position;
            reference_shift    <= offset_shift;
          end
          if (nominal_phase_write[front_end])
            reference_valid <= 1'b0;
          else if (offset_taken && nominal && phase == nominal_phase[3*front_end +: 3])
            reference_valid <= 1'b1;
        end

      assign clock_stop[front_end]           = stop;
      assign divider_reset[front_end]        = divider_hold;
      assign fe_hold_reset[front_end]        = hold_reset;
      assign align_enable[front_end]         = enable;
      assign align_latency[8*front_end +: 8] = latency;
      assign align_position[4*front_end +: 4] = position;
      assign align_shift[8*front_end +: 8]    = shift;
      assign fe_lost[front_end]              = lost;
      assign fe_offset[16*front_end +: 16]   = offset;
      assign event_clock_lost[front_end]     = lost_event;
      assign event_offset_changed[front_end] = changed_event;
      assign event_check_error[front_end]    = error_event;
      assign present[front_end]         = clock_present;
      assign in_aligned[front_end]      = in_state_aligned;
      assign offset_mismatch[front_end] = mismatch;
    end
  endgenerate

  assign fe_clock_present = present;
  assign fe_aligned       = in_aligned;
  assign fe_usable        = present & in_aligned & ~offset_mismatch & ~fe_lost;

  // ACQUISITION
  // A request waits until every front end of the set that is not lost is
  // aligned, so a capture after a ref reset starts on realigned counts. The
  // acquisition then also waits for the aligned front ends outside the set,
  // which capture too and serve HISTORY_DATA, and it takes a capture that
  // ends before T comes back (a late start).
  localparam [1:0] ACQUIRE_IDLE    = 2'd0;
  localparam [1:0] ACQUIRE_GATE    = 2'd1;
  localparam [1:0] ACQUIRE_TRIGGER = 2'd2;
  localparam [1:0] ACQUIRE_COLLECT = 2'd3;

  reg [1:0]            acquire_state;
  reg [FRONT_ENDS-1:0] waiting;
  reg [FRONT_ENDS-1:0] waiting_outside;  // aligned front ends outside the set

  assign acquisition_active = acquire_state != ACQUIRE_IDLE;

  wire [FRONT_ENDS-1:0] still_waiting = waiting & ~fe_lost;
  wire [FRONT_ENDS-1:0] outside_still = waiting_outside & in_aligned & ~fe_lost;
  wire [FRONT_ENDS-1:0] left_waiting  = (still_waiting | outside_still) & ~capture_written;

  always @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      acquire_state   <= ACQUIRE_IDLE;
      waiting         <= {FRONT_ENDS{1'b0}};
      waiting_outside <= {FRONT_ENDS{1'b0}};
      trigger_request <= 1'b0;
      capture_done    <= 1'b0;
      capture_aborted <= 1'b0;
    end else begin
      trigger_request <= 1'b0;
      capture_done    <= 1'b0;
      capture_aborted <= 1'b0;
      waiting         <= still_waiting;
      waiting_outside <= outside_still;

      if (acquire_state != ACQUIRE_IDLE && ref_ready_previous && !ref_ready) begin
        acquire_state   <= ACQUIRE_IDLE;
        waiting         <= {FRONT_ENDS{1'b0}};
        waiting_outside <= {FRONT_ENDS{1'b0}};
        capture_aborted <= 1'b1;
      end else
        case (acquire_state)
          ACQUIRE_IDLE:
            if (capture_request) begin
              acquire_state <= ACQUIRE_GATE;
              waiting       <= capture_set & ~fe_lost;
            end
          ACQUIRE_GATE:
            if (ref_ready && trigger_idle && (still_waiting & ~in_aligned) == {FRONT_ENDS{1'b0}}) begin
              acquire_state   <= ACQUIRE_TRIGGER;
              trigger_request <= 1'b1;
              waiting_outside <= in_aligned & ~fe_lost & ~still_waiting;
            end
          ACQUIRE_TRIGGER: begin
            waiting         <= still_waiting & ~capture_written;
            waiting_outside <= outside_still & ~capture_written;
            if (trigger_report)
              acquire_state <= ACQUIRE_COLLECT;
          end
          default: begin
            waiting         <= still_waiting & ~capture_written;
            waiting_outside <= outside_still & ~capture_written;
            if (left_waiting == {FRONT_ENDS{1'b0}}) begin
              acquire_state <= ACQUIRE_IDLE;
              capture_done  <= 1'b1;
            end
          end
        endcase
    end

endmodule
