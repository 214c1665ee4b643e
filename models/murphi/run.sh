#!/usr/bin/env bash
# ============================================================================
# run.sh : model-check the Murphi models and their broken variants
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/murphi
limit=${MURPHI_TIME_LIMIT:-300}
only=${MURPHI_ONLY:-}
max_threads=${MURPHI_MAX_THREADS:-4}

for tool in rumur cc timeout sed grep; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run.sh: $tool not found" >&2
    exit 2
  fi
done
mkdir -p "$out"

summary=$out/summary.txt
printf '%-34s %-9s %-10s %12s %12s %7s\n' run expected result states rules seconds > "$summary"
passed=0
failed=0

# ============================================================================
# One run: name, model, deadlock mode, threads, expected outcome, overrides
# ============================================================================

# The expected outcome is "pass" or the exact error line that rumur prints
# for the counterexample. Overrides are NAME=VALUE pairs for the constants.
check() {
  local name=$1 model=$2 deadlock=$3 threads=$4 expect=$5
  shift 5
  if [ -n "$only" ] && [[ ! $name =~ $only ]]; then
    return
  fi

  if [ "$threads" -gt "$max_threads" ]; then
    threads=$max_threads
  fi

  local src=$out/$name.m
  cp "$here/$model" "$src"
  local pair key value
  for pair in "$@"; do
    key=${pair%%=*}
    value=${pair#*=}
    if [ "$(grep -c "^  $key  *: .*;$" "$src")" != 1 ]; then
      record "$name" "$expect" "BADCONST" - - -
      echo "run.sh: $name: constant $key not found once in $model" >&2
      return
    fi
    sed -i "s/^\(  $key  *: \).*;$/\1$value;/" "$src"
  done

  local log=$out/$name.log
  if ! rumur --deadlock-detection "$deadlock" --threads "$threads" \
        --colour off "$src" --output "$out/$name.c" > "$log" 2>&1; then
    record "$name" "$expect" "NOGEN" - - -
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
    record "$name" "$expect" "NOBUILD" - - -
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$log" 2>&1
  local rc=$?
  local took=$((SECONDS - start))

  local counts states rules message result
  counts=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  states=$(echo "$counts" | awk '{print $1}')
  rules=$(echo "$counts" | awk '{print $3}')
  message=$(grep -A2 'The following is the error trace for the error:' "$log" \
            | sed -n 3p | sed 's/^[[:space:]]*//')
  if [ -z "$message" ]; then
    message=$(grep -m1 -o 'liveness property ".*" violated' "$log")
  fi

  if [ "$rc" = 124 ]; then
    result=TIMEOUT
  elif [ -z "$counts" ]; then
    result=CRASH
  elif [ "$expect" = pass ]; then
    if [ "$rc" = 0 ] && grep -q 'No error found' "$log"; then
      result=PASS
    else
      result=FAIL
    fi
  elif [ "$rc" = 0 ]; then
    result=MISSED
  elif [[ $message == *"$expect"* ]]; then
    result=FOUND
  else
    result=OTHER
  fi

  if [ -n "$message" ]; then
    grep -E '^(Startstate|Rule) ' "$log" > "$out/$name.trace"
  fi
  if [ "$result" = OTHER ] || [ "$result" = FAIL ]; then
    echo "run.sh: $name: $message" >&2
  fi
  record "$name" "$expect" "$result" "${states:--}" "${rules:--}" "$took"
}

record() {
  local kind=pass
  if [ "$2" != pass ]; then
    kind=cex
  fi
  printf '%-34s %-9s %-10s %12s %12s %7s\n' "$1" "$kind" "$3" "$4" "$5" "$6" | tee -a "$summary"
  if [ "$3" = PASS ] || [ "$3" = FOUND ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# ============================================================================
# Message model
# ============================================================================

WIDE="NUM_LBAS=4 STRIPE_SECTORS=2 MENU_LAST_LBA=2"
NARROW="NUM_LBAS=2 STRIPE_SECTORS=1 MENU_LAST_LBA=1"
NOLIVE="CHECK_LIVENESS=false"
ONLY_HALT="EVENT_CORE_RESET=false EVENT_SRAM_RESET=false EVENT_LINK_LOSS=false"
ONLY_SRAM="EVENT_CORE_RESET=false EVENT_LINK_LOSS=false EVENT_HALT=false"
ONLY_LINK="EVENT_CORE_RESET=false EVENT_SRAM_RESET=false EVENT_HALT=false"
ONLY_CORE="EVENT_SRAM_RESET=false EVENT_LINK_LOSS=false EVENT_HALT=false"
M=messages.m

# fixed model
check messages_liveness    $M stuck 4 pass $WIDE NUM_CMDS=2 MAX_EVENTS=0
check messages_three_cmds  $M stuck 4 pass $WIDE NUM_CMDS=3 MAX_EVENTS=0 $NOLIVE
check messages_halt        $M stuck 4 pass $WIDE NUM_CMDS=2 MAX_EVENTS=1 $ONLY_HALT $NOLIVE
check messages_sram_reset  $M stuck 4 pass $WIDE NUM_CMDS=2 MAX_EVENTS=1 $ONLY_SRAM $NOLIVE
check messages_link_loss   $M stuck 4 pass $WIDE NUM_CMDS=2 MAX_EVENTS=1 $ONLY_LINK $NOLIVE
check messages_core_reset  $M stuck 4 pass $WIDE NUM_CMDS=1 MAX_EVENTS=1 $ONLY_CORE $NOLIVE
check messages_narrow      $M stuck 4 pass $NARROW NUM_CMDS=2 MAX_EVENTS=1 $NOLIVE

# one fix removed
BASE="$WIDE NUM_CMDS=2 $NOLIVE"
check messages_no_release_after_wm $M stuck 1 \
  'invariant "sectors below the watermark are under the new key" failed' \
  $BASE MAX_EVENTS=0 FIX_RELEASE_AFTER_WATERMARK=false
check messages_no_drain_order $M stuck 1 \
  'drain set empty at sweep read' \
  $BASE MAX_EVENTS=0 FIX_DRAIN_IN_CLIENT_ORDER=false
check messages_no_check_once $M stuck 1 \
  'deadlock' \
  $BASE MAX_EVENTS=0 FIX_LOCK_CHECK_ONCE=false
check messages_no_admit_order $M stuck 1 \
  'deadlock' \
  $BASE MAX_EVENTS=0 FIX_ADMIT_IN_ARRIVAL_ORDER=false
check messages_no_writeback $M stuck 1 \
  'invariant "no host access to a locked stripe outside its drain set" failed' \
  $BASE MAX_EVENTS=1 $ONLY_SRAM FIX_SRAM_WRITEBACK=false
check messages_no_session $M stuck 1 \
  'media response for no outstanding request' \
  $WIDE NUM_CMDS=1 $NOLIVE MAX_EVENTS=1 $ONLY_CORE FIX_SESSION=false
check messages_no_session_dropping $M stuck 1 \
  'invariant "host and sweep never write one sector in the bridge together" failed' \
  $WIDE NUM_CMDS=1 $NOLIVE MAX_EVENTS=1 $ONLY_CORE FIX_SESSION=false DROP_UNKNOWN_RESPONSES=true
check messages_no_session_link $M stuck 1 \
  'invariant "host and sweep never write one sector in the bridge together" failed' \
  $WIDE NUM_CMDS=1 $NOLIVE MAX_EVENTS=1 $ONLY_LINK FIX_SESSION=false DROP_UNKNOWN_RESPONSES=true
check messages_no_halt_release_after_ack $M stuck 1 \
  'invariant "host and sweep never write one sector in the bridge together" failed' \
  $BASE MAX_EVENTS=1 $ONLY_HALT FIX_HALT_RELEASE_AFTER_ACK=false
check messages_no_halt_wm_hold $M stuck 1 \
  'invariant "sectors below the watermark are under the new key" failed' \
  $BASE MAX_EVENTS=1 $ONLY_HALT FIX_HALT_WATERMARK_HOLD=false

# ============================================================================
# Message model with two sweep contexts
# ============================================================================

# Context 0 sweeps volume 0 (stripes 0 and 1) and context 1 volume 1 (stripe
# 0 only), so both stripes 0 share bucket 0 and the slots pass between the
# contexts. Tag t is a command on volume t mod 2.
TWO="NUM_CONTEXTS=2 NUM_LBAS=2 STRIPE_SECTORS=1 MENU_LAST_LBA=1 LAST_END=1"
ONLY_TWO_LOSSES="EVENT_CORE_RESET=false EVENT_HALT=false"
SAME="CMD_VOLUMES=1 EVENT_START_SAME=true MAX_EVENTS=1 EVENT_CORE_RESET=false EVENT_SRAM_RESET=false EVENT_LINK_LOSS=false EVENT_HALT=false"

# fixed model
check messages2_liveness    $M stuck 2 pass $TWO NUM_CMDS=2 MAX_EVENTS=0
check messages2_halt        $M stuck 2 pass $TWO NUM_CMDS=2 MAX_EVENTS=1 $ONLY_HALT $NOLIVE
check messages2_sram_reset  $M stuck 2 pass $TWO NUM_CMDS=2 MAX_EVENTS=1 $ONLY_SRAM $NOLIVE
check messages2_link_loss   $M stuck 2 pass $TWO NUM_CMDS=2 MAX_EVENTS=1 $ONLY_LINK $NOLIVE
check messages2_link_sram   $M stuck 2 pass $TWO NUM_CMDS=2 MAX_EVENTS=2 $ONLY_TWO_LOSSES MENU_SPAN=false $NOLIVE
check messages2_core_reset  $M stuck 2 pass $TWO NUM_CMDS=1 MAX_EVENTS=1 $ONLY_CORE $NOLIVE
check messages2_start_same  $M stuck 2 pass $TWO NUM_CMDS=2 $SAME $NOLIVE
check messages2_refused_kept $M stuck 2 pass $TWO NUM_CMDS=2 $SAME $NOLIVE FIX_REFUSAL_KEEPS_STATE=false
check messages2_stale_record $M stuck 2 pass $TWO NUM_CMDS=1 CMD_VOLUMES=1 STALE_RECORD=true MAX_EVENTS=1 $ONLY_CORE $NOLIVE

# both volumes of two stripes, so each context can hold both slots
TWO_WIDE="NUM_CONTEXTS=2 NUM_LBAS=2 STRIPE_SECTORS=1 MENU_LAST_LBA=1 LAST_END=2"
check messages2_wide        $M stuck 2 pass $TWO_WIDE NUM_CMDS=2 MAX_EVENTS=0 $NOLIVE
check messages2_wide_halt   $M stuck 2 pass $TWO_WIDE NUM_CMDS=1 MAX_EVENTS=1 $ONLY_HALT $NOLIVE
check messages2_wide_losses $M stuck 2 pass $TWO_WIDE NUM_CMDS=1 MAX_EVENTS=2 $ONLY_TWO_LOSSES $NOLIVE
check messages2_wide_core   $M stuck 2 pass $TWO_WIDE NUM_CMDS=1 MAX_EVENTS=1 $ONLY_CORE $NOLIVE

# one fix removed
check messages2_no_fewer_slots $M stuck 1 \
  'context waits behind two stripes of the other' \
  $TWO NUM_CMDS=1 MAX_EVENTS=1 $ONLY_HALT $NOLIVE FIX_FEWER_SLOTS=false
check messages2_no_release_by_volume $M stuck 1 \
  'invariant "no host access to a locked stripe outside its drain set" failed' \
  $TWO NUM_CMDS=2 MAX_EVENTS=0 $NOLIVE FIX_RELEASE_BY_VOLUME=false
check messages2_no_writeback_both $M stuck 1 \
  'invariant "no host access to a locked stripe outside its drain set" failed' \
  $TWO NUM_CMDS=2 MAX_EVENTS=1 $ONLY_SRAM $NOLIVE FIX_WRITEBACK_BOTH=false
check messages2_no_volume_refusal $M stuck 1 \
  'insert over a live lock' \
  $TWO NUM_CMDS=1 $SAME $NOLIVE FIX_VOLUME_REFUSAL=false
check messages2_no_resume_refusal $M stuck 1 \
  'insert over a live lock' \
  $TWO NUM_CMDS=1 $SAME $NOLIVE FIX_REFUSAL_KEEPS_STATE=false FIX_RESUME_REFUSAL=false
check messages2_no_restore_refusal $M stuck 1 \
  'insert over a live lock' \
  $TWO NUM_CMDS=1 CMD_VOLUMES=1 STALE_RECORD=true MAX_EVENTS=1 $ONLY_CORE $NOLIVE FIX_RESTORE_REFUSAL=false

# ============================================================================
# Message model with the media wait limits
# ============================================================================

# One stripe of one sector, swept by context 0, and two single-sector
# commands. The bridge holds reads as well as writes, and a finished read's
# tag can be sent once more.
SMALL="NUM_LBAS=1 STRIPE_SECTORS=1 MENU_LAST_LBA=0 MENU_SPAN=false MAX_COUNT=1"
LIMIT="EVENT_MEDIA_LIMIT=true EVENT_CORE_RESET=false EVENT_SRAM_RESET=false EVENT_LINK_LOSS=false EVENT_HALT=false BRIDGE_HOLDS_READS=true REUSE_READ_TAG=true"
FREE="FIX_LIMIT_RESTART=false DROP_UNKNOWN_RESPONSES=true $NOLIVE"

# fixed model
check messages_limit         $M stuck 2 pass $SMALL $LIMIT NUM_CMDS=2 MAX_EVENTS=1
check messages_limit_twice   $M stuck 2 pass $SMALL $LIMIT NUM_CMDS=2 MAX_EVENTS=2 $NOLIVE
check messages_limit_three   $M stuck 2 pass $SMALL $LIMIT NUM_CMDS=3 MAX_EVENTS=1 $NOLIVE
check messages_limit_link    $M stuck 2 pass $SMALL $LIMIT NUM_CMDS=2 MAX_EVENTS=2 EVENT_LINK_LOSS=true $NOLIVE
check messages_limit_core    $M stuck 2 pass $SMALL $LIMIT NUM_CMDS=2 MAX_EVENTS=2 EVENT_CORE_RESET=true $NOLIVE
check messages_limit_sram    $M stuck 2 pass $SMALL $LIMIT NUM_CMDS=2 MAX_EVENTS=2 EVENT_SRAM_RESET=true $NOLIVE
check messages_limit_halt    $M stuck 2 pass $SMALL $LIMIT NUM_CMDS=2 MAX_EVENTS=2 EVENT_HALT=true $NOLIVE
check messages_limit_narrow  $M stuck 2 pass $NARROW $LIMIT NUM_CMDS=2 MAX_EVENTS=1 $NOLIVE

# limit freeing the request, one kind of wait each
check messages_limit_free_sweep_write $M stuck 1 \
  'sweep write lands over a newer host write' \
  $SMALL $LIMIT NUM_CMDS=2 MAX_EVENTS=1 $FREE LIMIT_HOST=false LIMIT_READS=false CHECK_BRIDGE_OVERLAP=false
check messages_limit_free_host_write $M stuck 1 \
  'host write lands over a later host write' \
  $SMALL $LIMIT NUM_CMDS=2 MAX_EVENTS=1 $FREE LIMIT_SWEEP=false LIMIT_READS=false
check messages_limit_free_read $M stuck 1 \
  'read frame taken by the request that sent it' \
  $SMALL $LIMIT NUM_CMDS=2 MAX_EVENTS=1 $FREE LIMIT_WRITES=false

# ============================================================================
# Lock-table client pipeline
# ============================================================================

L=lock_client.m
LNOLIVE="CHECK_LIVENESS=false"

# fixed model
check lock_client              $L stuttering 4 pass MAX_EVENTS=2

# one fix removed
check lock_client_no_release_after_wm $L stuttering 1 \
  'invariant "stripes below the watermark are under the new key" failed' \
  MAX_EVENTS=1 $LNOLIVE FIX_RELEASE_AFTER_WATERMARK=false
check lock_client_no_drain_order $L stuttering 1 \
  'drain set empty at sweep read' \
  MAX_EVENTS=1 $LNOLIVE FIX_DRAIN_IN_CLIENT_ORDER=false
check lock_client_no_check_once $L stuttering 1 \
  'deadlock' \
  MAX_EVENTS=1 $LNOLIVE FIX_LOCK_CHECK_ONCE=false
check lock_client_no_writeback $L stuttering 1 \
  'lookup sees the table as the request order leaves it' \
  MAX_EVENTS=1 $LNOLIVE FIX_SRAM_WRITEBACK=false
check lock_client_no_pending_stall $L stuttering 1 \
  'lookup sees the table as the request order leaves it' \
  MAX_EVENTS=1 $LNOLIVE FIX_PENDING_STALL=false
check lock_client_no_stamp $L stuttering 1 \
  'insert over a live lock' \
  MAX_EVENTS=1 $LNOLIVE FIX_STAMP=false
check lock_client_no_stamp_after_clear $L stuttering 1 \
  'insert over a live lock' \
  MAX_EVENTS=2 $LNOLIVE FIX_STAMP_AFTER_CLEAR=false

# ============================================================================
# Scheduler action pipeline
# ============================================================================

P=scheduler_pipe.m
PNOLIVE="CHECK_LIVENESS=false"
SINGLE="MAX_COUNT=1"
HOST="HOST_LOSS=true MAX_EVENTS=1"
MEDIA="MEDIA_LOSS=true MAX_EVENTS=1"
READS_ONLY="ALLOW_WRITES=false"

# RTL with the link-loss fixes
check sched_pipe                 $P stuttering 3 pass
check sched_pipe_sweep           $P stuttering 3 pass $PNOLIVE $SINGLE NUM_LOCKS=1
check sched_pipe_media_reads     $P stuttering 3 pass $PNOLIVE $SINGLE $MEDIA $READS_ONLY
check sched_pipe_host_loss       $P stuttering 3 pass $PNOLIVE $SINGLE $HOST
check sched_pipe_host_loss_issue $P stuttering 3 pass $PNOLIVE $SINGLE $HOST STOP_ON_UNEXPECTED=false
check sched_pipe_host_loss_send  $P stuttering 3 pass $PNOLIVE $SINGLE $HOST $READS_ONLY STOP_ON_UNEXPECTED=false
check sched_pipe_media_loss      $P stuttering 3 pass $PNOLIVE $SINGLE $MEDIA
check sched_pipe_media_loss_live $P stuttering 3 pass $SINGLE $MEDIA

# one stall, ordering rule or timing bound removed
check sched_pipe_no_action_stall $P stuttering 1 \
  'entry written between an action' \
  $PNOLIVE FIX_ACTION_STALL=false
check sched_pipe_no_check_stable $P stuttering 1 \
  'check result taken before its owner is looked up' \
  $PNOLIVE FIX_CHECK_STABLE=false
check sched_pipe_no_message_order $P stuttering 1 \
  'unexpected media message' \
  $PNOLIVE FIX_MESSAGE_ORDER=false
check sched_pipe_no_session_hold $P stuttering 1 \
  'slot used by a sector that does not own it' \
  $PNOLIVE $SINGLE $MEDIA FIX_SESSION_HOLD=false
check sched_pipe_no_frame_time $P stuttering 1 \
  'send action on a command that is not waiting to send' \
  $PNOLIVE ASSUME_FRAME_TIME=false

# ============================================================================
# Result
# ============================================================================

echo "murphi: $passed passed, $failed failed"
if [ $((passed + failed)) = 0 ]; then
  echo "run.sh: no run matched '$only'" >&2
  exit 1
fi
[ "$failed" = 0 ]
