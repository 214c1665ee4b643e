# Restart count of one media session restart

A host READ_REQ wait and a sweep READ_REQ wait that passed their limits a
few cycles apart met one session restart, which was counted in both
MEDIA_TIMEOUTS[15:0] and SWEEP_TIMEOUTS[31:16]. The sweep engine counted its
restart when it sent the request, while the scheduler counted a restart that
its own host wait started. When the host wait started the restart in the
cycle in which the sweep's request reached the control head, or the sweep
engine sent its request before it saw the session close, the scheduler ran
one restart and the request started none, but the sweep engine had already
counted it.

## Fix

The scheduler now drives `sweep_restarted`, a one-cycle pulse for a restart
that the sweep's request started (`restart_now` with `restart_sweep`), and
the sweep engine advances SWEEP_TIMEOUTS[31:16] on that pulse instead of at
`restart_go`. Each restart is thus counted once, where it is started, in
the field of the wait that started it. Host waits keep their counts in the
scheduler, for READ_REQs and media writes alike (Specification 5.10).

## Case

`restart_count_once` (X, in `tests/ci_cases.txt`) and
`g_restart_count_once` (G, in `tests/ctx2_release_cases_g.txt`) run 16
rounds, each a one-stripe sweep pass whose READ_READY the bridge holds to the
next SESSION_OPEN, beside a one-sector host read (tag 5, LBA 0x190) whose
READ_READY is held too. The host read starts 1,500 + 40k ns after the
pass's lock insert in round k, so its READ_REQ reaches the bridge 2.35 to
2.99 us after the sweep's, under SWEEP_MEDIA_LIMIT 20 and MEDIA_READ_LIMIT
17. The `RC 1` line of each round fails unless the bridge saw exactly one
restart and MEDIA_TIMEOUTS[15:0] + MEDIA_TIMEOUTS[31:16] +
SWEEP_TIMEOUTS[31:16] rose by one (`tb/README.rst`).

| Case | RTL of 3ec9b8e | RTL of cf86489 |
|---|---|---|
| `restart_count_once` | FAIL in round 3, the sum up by 2 for 1 restart | PASS, 237.6 s |
| `g_restart_count_once` | FAIL in round 9 | PASS, 241.8 s |

The failing lines on 3ec9b8e:

    521910 ns restarts: 1 seen by the bridge, 1 asked, timeout fields up by 2 (MEDIA_TIMEOUTS 00000003, SWEEP_TIMEOUTS 00010000)
    521910 ns FAIL: scenario line 98: restart count: MEDIA_TIMEOUTS[15:0] + MEDIA_TIMEOUTS[31:16] + SWEEP_TIMEOUTS[31:16] rose by 2 for 1 restarts (MEDIA_TIMEOUTS 00000003, SWEEP_TIMEOUTS 00010000)

With the `RC` lines taken out, all 16 rounds ran on 3ec9b8e and rounds 3, 4
and 6 counted twice in X (rounds 9 and 12 in G), while the model check of
the same log passed, so only the `RC` line catches the defect. The check was
also seen to fail with the holds of round 1 removed (the bridge saw 0
restarts) and with round 1's SWEEP_TIMEOUTS read removed.

The reference model takes the host and sweep holds of such a round as one
restart counted in either field, so the case reads only the fields that the
model still predicts exactly, and the sum goes to the `RC` check.
