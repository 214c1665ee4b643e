// ============================================================================
// link_rx_train.v : lane centring, bit alignment, deskew, TP checking
// ============================================================================
// Centring. All eight DELAYF step together from tap 0 to tap 127. At every
// tap each lane is sampled for CENTRE_DWELL cycles, and every nibble is
// compared with the nibble of exactly one training pattern earlier (32
// cycles), which must be identical while the sampling point is inside the
// eye. A tap is good when at most two cycles of the dwell differ, so that one
// change of the partner's status word does not mark a tap bad. The first 40
// cycles after a step are not counted, so the comparison memory holds
// samples of the new tap only. Each lane is then set to the middle of its
// first run of at least 8 good taps that has a bad tap on both sides. A lane
// without one takes the run that reaches tap 127, or else the run from tap
// 0, and the search starts again when neither is 8 taps long.
module link_rx_train #(
    parameter CENTRE_DWELL = 128
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [31:0] rx_nibbles,

    output reg         delay_loadn,
    output reg  [7:0]  delay_move,
    output wire        delay_direction,

    input  wire        retrain_request,
    input  wire        link_up,
    input  wire        sync_lost,

    output reg  [31:0] word,
    output wire [31:0] word_ahead,
    output reg         word_sync,
    output reg         word_valid,
    output reg         trained,
    output reg         partner_ready,
    output reg         up_entry
);

    localparam integer DWELL_VALUE  = CENTRE_DWELL - 1;
    localparam [9:0]   DWELL_LAST   = DWELL_VALUE[9:0];
    localparam [9:0]   SETTLE_LAST  = 10'd39;
    localparam [9:0]   ALIGN_SETTLE = 10'd64;
    localparam [1:0]   MAX_ERRORS   = 2'd2;

    localparam [31:0]  TP_IDLE      = 32'hAAAA_AAAA;
    localparam [31:0]  TP_READY     = 32'hCCCC_CCCC;
    localparam [31:0]  TP_ZERO      = 32'h0000_0000;
    localparam [31:0]  TP_ONES      = 32'hFFFF_FFFF;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    // One-hot, because the state logic is the longest path of the domain.
    localparam integer I_HOLD    = 0,
                       I_SETTLE  = 1,
                       I_DWELL   = 2,
                       I_EVAL    = 3,
                       I_STEP    = 4,
                       I_CENTRE  = 5,
                       I_PLACE   = 6,
                       I_ALIGN   = 7,
                       I_VERIFY  = 8,
                       I_TRAINED = 9,
                       I_UP      = 10,
                       I_DESKEW  = 11;

    localparam [11:0] S_HOLD = 12'd1 << I_HOLD;

    reg [11:0] state;
    reg [9:0] timer;
    reg [6:0] tap;
    reg [6:0] step;
    reg [4:0] word_index;

    assign delay_direction = 1'b0;

    // ------------------------------------------------------------------------
    // Comparison memory, one training pattern deep
    // ------------------------------------------------------------------------
    // The read is registered, from the address that the write reaches in
    // the next cycle, so the word is still exactly 32 cycles old.
    reg  [31:0] history [0:31];
    reg  [4:0]  history_addr;
    reg  [4:0]  history_read;
    reg  [31:0] history_word;

    always @(posedge clk) begin
        history[history_addr] <= rx_nibbles;
        history_word          <= history[history_read];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_addr <= 5'd0;
            history_read <= 5'd1;
        end else begin
            history_addr <= history_addr + 5'd1;
            history_read <= history_read + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Alignment
    // ------------------------------------------------------------------------
    // Every lane stamps its first marker with the word counter. The stamps
    // are taken relative to lane 0 plus four and must lie in 1..7, and the
    // largest of them decides how long each lane waits.
    wire [7:0]  lane_got;
    wire [7:0]  lane_eye_ok;
    wire [7:0]  lane_skew_ok;
    wire [4:0]  reference_arrival;
    wire [23:0] lane_relative;
    wire [7:0]  place_mask;
    wire [31:0] deskewed;

    reg  lane_got_all;
    reg  eyes_ok;
    reg  skews_ok;
    reg  align_active;
    reg  place_end;

    // the stamp of lane t-1 is picked at timer t, from a register loaded in
    // the cycle before
    reg  [2:0] latest;
    reg  [2:0] relative_lane;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire [3:0] nibble   = rx_nibbles[4 * lane +: 4];
            wire       mismatch = (nibble != history_word[4 * lane +: 4]);

            // Eye search. The centre of a run is counted in half taps, from
            // twice its first good tap up by one for every further good tap.
            reg  [1:0] errors;
            reg  [3:0] run_count;
            reg  [7:0] centre;
            reg        seen_bad;
            reg        found;
            reg  [6:0] target;
            reg        first_ok;
            reg  [6:0] first_centre;
            reg        reached;
            wire       good     = (errors <= MAX_ERRORS);
            wire       long_run = run_count[3];

            reg    move;

            assign lane_eye_ok[lane] = found || long_run || first_ok;
            assign place_mask[lane]  = move;

            // the mask is registered, so the move of each place step goes
            // out at timer 1
            always @(posedge clk)
                move <= !reached && (step != target);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    errors       <= 2'd0;
                    run_count    <= 4'd0;
                    centre       <= 8'd0;
                    seen_bad     <= 1'b0;
                    found        <= 1'b0;
                    target       <= 7'd0;
                    first_ok     <= 1'b0;
                    first_centre <= 7'd0;
                    reached      <= 1'b0;
                end else begin
                    (* parallel_case *)
                    case (1'b1)
                        state[I_HOLD]: begin
                            errors    <= 2'd0;
                            run_count <= 4'd0;
                            seen_bad  <= 1'b0;
                            found     <= 1'b0;
                            first_ok  <= 1'b0;
                        end

                        state[I_SETTLE]: errors <= 2'd0;

                        state[I_DWELL]: begin
                            if (mismatch && errors != 2'd3)
                                errors <= errors + 2'd1;
                        end

                        state[I_EVAL]: begin
                            if (good) begin
                                centre <= (run_count == 4'd0) ? {tap, 1'b0} : centre + 8'd1;
                                if (!long_run)
                                    run_count <= run_count + 4'd1;
                            end else begin
                                if (long_run && !seen_bad) begin
                                    first_ok     <= 1'b1;
                                    first_centre <= centre[7:1];
                                end else if (long_run && !found) begin
                                    found  <= 1'b1;
                                    target <= centre[7:1];
                                end
                                seen_bad  <= 1'b1;
                                run_count <= 4'd0;
                            end
                        end

                        // first whole eye, else the run reaching tap 127,
                        // else the run from tap 0
                        state[I_CENTRE]: begin
                            reached <= 1'b0;
                            if (!found)
                                target <= long_run ? centre[7:1] : first_centre;
                        end

                        state[I_PLACE]: begin
                            if (place_end && step == target)
                                reached <= 1'b1;
                        end

                        default: ;
                    endcase
                end
            end

            // bit alignment on the 0 then F marker
            reg  [10:0] bits;
            reg         got;
            reg  [1:0]  offset;
            reg  [4:0]  arrival;
            reg  [4:0]  relative;
            reg  [3:0]  aligned;
            reg  [3:0]  delay_1;
            reg  [3:0]  delay_2;
            reg  [3:0]  delay_3;
            wire [3:0]  marker;
            reg  [1:0]  marker_offset;
            reg         hit;
            reg  [1:0]  hit_offset;

            assign marker[0] = (bits[10:3] == 8'h0F);
            assign marker[1] = (bits[9:2]  == 8'h0F);
            assign marker[2] = (bits[8:1]  == 8'h0F);
            assign marker[3] = (bits[7:0]  == 8'h0F);

            always @(*) begin
                case (1'b1)
                    marker[0]: marker_offset = 2'd0;
                    marker[1]: marker_offset = 2'd1;
                    marker[2]: marker_offset = 2'd2;
                    default:   marker_offset = 2'd3;
                endcase
            end

            always @(posedge clk) begin
                hit        <= |marker;
                hit_offset <= marker_offset;
            end

            assign lane_got[lane]               = got;
            assign lane_relative[3 * lane +: 3] = relative[2:0];

            if (lane == 0) begin : g_reference
                assign reference_arrival = arrival;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    got      <= 1'b0;
                    offset   <= 2'd0;
                    arrival  <= 5'd0;
                    relative <= 5'd0;
                end else begin
                    if (state[I_ALIGN]) begin
                        if (align_active && hit && !got) begin
                            got     <= 1'b1;
                            offset  <= hit_offset;
                            arrival <= word_index;
                        end
                    end else if (!state[I_DESKEW] && !state[I_VERIFY] && !state[I_TRAINED] && !state[I_UP]) begin
                        got <= 1'b0;
                    end
                    relative <= arrival - reference_arrival + 5'd4;
                end
            end

            // deskew: the earliest lanes wait for the latest one. Both
            // selections are written as 2:1 trees, which map to three LUT4
            // a bit where a shift operator takes twice that.
            wire [2:0] wait_cycles = latest - relative[2:0];
            reg  [1:0] skew;
            wire [3:0] shifted = offset[1] ? (offset[0] ? bits[3:0] : bits[4:1])
                                           : (offset[0] ? bits[5:2] : bits[6:3]);

            assign lane_skew_ok[lane] = (relative[4:3] == 2'b00) && (relative[2:0] != 3'd0) && !wait_cycles[2];

            assign deskewed[4 * lane +: 4] = skew[1] ? (skew[0] ? delay_3 : delay_2)
                                                     : (skew[0] ? delay_1 : aligned);

            always @(posedge clk) begin
                skew    <= wait_cycles[1:0];
                bits    <= {bits[6:0], nibble};
                aligned <= shifted;
                delay_1 <= aligned;
                delay_2 <= delay_1;
                delay_3 <= delay_2;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Training pattern check
    // ------------------------------------------------------------------------
    reg         locked;
    reg         skip;
    reg  [5:0]  good_words;

    // word comparisons are made a cycle early and registered with the word
    reg word_idle;
    reg word_ready;
    reg word_zero;
    reg word_ones;
    reg previous_zero;
    reg word_ok;

    always @(*) begin
        case (word_index)
            5'd28:   word_ok = word_idle || word_ready;
            5'd29:   word_ok = word_zero;
            5'd30:   word_ok = word_ones;
            default: word_ok = word_idle;
        endcase
    end

    wire marker_word = previous_zero && word_ones;

    // a failed check and the lane strobes act a cycle later, which keeps
    // the comparisons out of the state logic
    reg  tp_error;

    always @(posedge clk) begin
        tp_error      <= !word_ok;
        lane_got_all  <= &lane_got;
        eyes_ok       <= &lane_eye_ok;
        skews_ok      <= &lane_skew_ok;
        relative_lane <= lane_relative[3 * timer[2:0] +: 3];
        align_active  <= state[I_ALIGN] && (timer >= ALIGN_SETTLE);
        place_end     <= state[I_PLACE] && (timer == 10'd2);
    end

    // The deskewed word is registered once before it is compared, which
    // delays the whole receive stream by one cycle.
    reg [31:0] deskewed_word;

    assign word_ahead = deskewed_word;

    always @(posedge clk) begin
        deskewed_word <= deskewed;
        word          <= deskewed_word;
        word_sync     <= (deskewed_word[31:24] == 8'hB5);
        word_idle     <= (deskewed_word == TP_IDLE);
        word_ready    <= (deskewed_word == TP_READY);
        word_zero     <= (deskewed_word == TP_ZERO);
        word_ones     <= (deskewed_word == TP_ONES);
        previous_zero <= word_zero;
    end

    // ------------------------------------------------------------------------
    // Timer ends
    // ------------------------------------------------------------------------
    // Each end is decoded a cycle early with its state. No state clears the
    // timer while it stays in that state, except HOLD on a retrain request
    // and PLACE after its own end, so a decode is valid in the next cycle.
    reg hold_end;
    reg settle_end;
    reg dwell_end;
    reg last_tap;
    reg step_end;
    reg centre_end;
    reg last_step;
    reg align_end;
    reg deskew_first;
    reg deskew_scan;
    reg deskew_end;
    reg verify_end;
    reg all_good;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_end     <= 1'b0;
            settle_end   <= 1'b0;
            dwell_end    <= 1'b0;
            last_tap     <= 1'b0;
            step_end     <= 1'b0;
            centre_end   <= 1'b0;
            last_step    <= 1'b0;
            align_end    <= 1'b0;
            deskew_first <= 1'b0;
            deskew_scan  <= 1'b0;
            deskew_end   <= 1'b0;
            verify_end   <= 1'b0;
            all_good     <= 1'b0;
        end else begin
            hold_end     <= state[I_HOLD] && !retrain_request && (timer >= 10'd14);
            settle_end   <= state[I_SETTLE] && (timer == SETTLE_LAST - 10'd1);
            dwell_end    <= state[I_DWELL] && (timer == DWELL_LAST - 10'd1);
            last_tap     <= (tap == 7'd127);
            step_end     <= state[I_STEP] && (timer == 10'd2);
            centre_end   <= state[I_CENTRE] && (timer == 10'd2);
            last_step    <= (step == 7'd127);
            align_end    <= state[I_ALIGN] && (timer == ALIGN_SETTLE + 10'd63);
            deskew_first <= !state[I_DESKEW];
            deskew_scan  <= state[I_DESKEW] && (timer <= 10'd7);
            deskew_end   <= state[I_DESKEW] && (timer == 10'd9);
            verify_end   <= state[I_VERIFY] && (timer == 10'd254);
            all_good     <= (good_words == 6'd62) && state[I_VERIFY] && locked && !skip && !tp_error;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Each state bit is written as a sum of its transitions, which maps to
    // fewer levels than a case over the one-hot state.
    wire retrain      = retrain_request;
    wire no_state     = (state == 12'd0);
    wire eyes_bad     = state[I_CENTRE] && centre_end && !eyes_ok;
    wire align_bad    = state[I_ALIGN] && !lane_got_all && align_end;
    wire skews_bad    = state[I_DESKEW] && deskew_end && !skews_ok;
    wire marker_seen  = state[I_VERIFY] && !locked && marker_word;
    wire verify_bad   = state[I_VERIFY] && (locked ? (!skip && tp_error) : (!marker_word && verify_end));
    wire verify_good  = state[I_VERIFY] && locked && !skip && !tp_error && all_good;
    wire trained_bad  = state[I_TRAINED] && tp_error;
    wire go_up        = state[I_TRAINED] && !tp_error && link_up;
    wire up_lost      = state[I_UP] && (sync_lost || !link_up);
    wire placed       = state[I_PLACE] && place_end && last_step;

    wire [11:0] state_next;

    assign state_next[I_HOLD]    = retrain || no_state || (state[I_HOLD] && !hold_end) || eyes_bad || align_bad ||
                                   skews_bad || verify_bad || trained_bad || up_lost;
    assign state_next[I_SETTLE]  = !retrain && ((state[I_HOLD] && hold_end) || (state[I_SETTLE] && !settle_end) ||
                                                (state[I_STEP] && step_end));
    assign state_next[I_DWELL]   = !retrain && ((state[I_SETTLE] && settle_end) || (state[I_DWELL] && !dwell_end));
    assign state_next[I_EVAL]    = !retrain && state[I_DWELL] && dwell_end;
    assign state_next[I_STEP]    = !retrain && ((state[I_EVAL] && !last_tap) || (state[I_STEP] && !step_end));
    assign state_next[I_CENTRE]  = !retrain && ((state[I_EVAL] && last_tap) || (state[I_CENTRE] && !centre_end));
    assign state_next[I_PLACE]   = !retrain && ((state[I_CENTRE] && centre_end && eyes_ok) ||
                                                (state[I_PLACE] && !(place_end && last_step)));
    assign state_next[I_ALIGN]   = !retrain && (placed || (state[I_ALIGN] && !lane_got_all && !align_end));
    assign state_next[I_VERIFY]  = !retrain && ((state[I_DESKEW] && deskew_end && skews_ok) ||
                                                (state[I_VERIFY] && !verify_bad && !verify_good));
    assign state_next[I_TRAINED] = !retrain && (verify_good || (state[I_TRAINED] && !tp_error && !link_up));
    assign state_next[I_UP]      = !retrain && (go_up || (state[I_UP] && !sync_lost && link_up));
    assign state_next[I_DESKEW]  = !retrain && ((state[I_ALIGN] && lane_got_all) || (state[I_DESKEW] && !deskew_end));

    // the timer restarts with every state and with every place step
    wire timer_clear = retrain || no_state || (state[I_HOLD] && hold_end) || (state[I_SETTLE] && settle_end) ||
                       state[I_EVAL] || (state[I_STEP] && step_end) || (state[I_CENTRE] && centre_end) ||
                       (state[I_PLACE] && place_end) || (state[I_ALIGN] && (lane_got_all || align_end)) ||
                       (state[I_DESKEW] && deskew_end) || verify_bad || trained_bad || up_lost;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= S_HOLD;
            timer         <= 10'd0;
            tap           <= 7'd0;
            step          <= 7'd0;
            latest        <= 3'd0;
            word_index    <= 5'd0;
            locked        <= 1'b0;
            skip          <= 1'b0;
            good_words    <= 6'd0;
            partner_ready <= 1'b0;
            trained       <= 1'b0;
            word_valid    <= 1'b0;
            up_entry      <= 1'b0;
            delay_loadn   <= 1'b0;
            delay_move    <= 8'd0;
        end else begin
            state      <= state_next;
            timer      <= timer_clear ? 10'd0 : timer + 10'd1;
            word_index <= marker_seen ? 5'd31 : word_index + 5'd1;
            up_entry   <= go_up;
            trained    <= state[I_TRAINED] || state[I_UP];
            word_valid <= state[I_UP];

            delay_loadn <= !(state[I_HOLD] || (state[I_CENTRE] && timer < 10'd2));
            delay_move  <= (state[I_STEP]  && timer == 10'd0) ? 8'hFF :
                           (state[I_PLACE] && timer == 10'd1) ? place_mask : 8'h00;

            // eye search
            if (state[I_HOLD])
                tap <= 7'd0;
            else if (state[I_STEP] && step_end)
                tap <= tap + 7'd1;

            if (state[I_CENTRE] && centre_end)
                step <= 7'd0;
            else if (state[I_PLACE] && place_end)
                step <= step + 7'd1;

            // The largest relative stamp is found one lane a cycle, after the
            // stamps have settled, and the registered waits are checked last.
            if (state[I_DESKEW]) begin
                if (deskew_first)
                    latest <= 3'd0;
                else if (deskew_scan && relative_lane > latest)
                    latest <= relative_lane;
            end

            // training pattern check
            if (state[I_HOLD])
                locked <= 1'b0;
            else if (marker_seen)
                locked <= 1'b1;

            if (state[I_VERIFY]) begin
                if (!locked) begin
                    good_words <= 6'd0;
                    skip       <= 1'b1;
                end else if (skip) begin
                    skip <= 1'b0;
                end else if (!tp_error) begin
                    good_words <= good_words + 6'd1;
                end
            end

            if (state[I_HOLD])
                partner_ready <= 1'b0;
            else if (state[I_TRAINED] && !tp_error && word_index == 5'd28)
                partner_ready <= word_ready;
        end
    end

endmodule
