# Host protocol model

Model `murphi/host_protocol.m`, protocol version 2 with sessions, checked with
`make model` (its docs-model part) and `make docs-model-large`, rumur
v2025.02.02 with 2 threads and `--deadlock-detection stuck`, C built with
`cc -O2 -mcx16 -lpthread` (gcc 12.4.0). All runs below are on the working tree
on top of 365c468. The model has no random seed.

## What is modelled

One host, the device's request handler and a network that loses, duplicates
and reorders datagrams in both directions (two slots each way, a scalarset).
The device has the host reset count, the session number, the last executed
sequence number and the stored response, and checks a request in the order of
the interface note: QUERY answered, NO_SESSION (not for OPEN), STALE, replay,
OPEN of a new number, next sequence number, SEQUENCE.

The host learns the count with a QUERY and opens a session with a number it has
not used before. Every OPEN carries sequence number 16, so the first request of
a session is 17, as in the review's case. The host resends at any moment while
it waits. After NO_SESSION it waits the datagram lifetime and opens a new
session, taking the count from the refusal or from a new QUERY. After STALE of
an OPEN it opens with a new number at once. The datagram lifetime is one rule
that empties both channels, which is what a wait of one lifetime guarantees.

Host-domain resets assert and release between device steps, and requests that
arrive in reset are dropped. A configuration is one step: the count goes back
to 1, the session and the last executed number to 0, the replay buffer is
emptied and the registers return to their defaults (a ghost flag that a write
has executed). Idle fields (empty slots, the replay buffer after a reset, the
host's request when it has none) are undefined.

A message that a state does not expect is an error: SEQUENCE for the
outstanding request, STALE for a request in a session, or SEQUENCE for an OPEN.
Checked properties:

- no request executes twice (ghost flag per request);
- no request started before a reset or a configuration executes after it
  (ghost epoch);
- a request executes only while it is the host's outstanding one;
- no request executes after a write of the host's session was answered and the
  registers have since returned to their defaults;
- every response the host accepts answers its own request or its own OPEN, and
  every replay answers the request it replays;
- the last executed sequence number stays within the requests made;
- liveness: from every reachable state the host can still finish.

The version 1 invariant that the host's count never runs ahead of the device's
was dropped, because a configuration moves the device's count back to 1.

Ten cover points must be reached or the run fails, among them an OPEN from
before a configuration executing, a request of an earlier session refused, a
refused OPEN under an old count, and a replayed OPEN.

## Size

| Target | Requests, resets, configurations, slots | States | Rules fired | Time |
|---|---|---|---|---|
| docs-model (in make model) | 2, 1, 1, 2 | 163,729 | 1,351,565 | 6 s (15 s with compile) |
| docs-model-large | 3, 1, 2, 2 | 2,064,591 | 17,784,901 | 63 s (72 s with compile) |
| by hand | 3, 1, 1, 2 | 500,360 | 4,256,830 | 13 s |
| by hand | 2, 1, 2, 2 | 748,809 | 6,304,699 | 20 s |
| by hand | 2, 2, 1, 2 | 1,830,141 | 15,528,576 | 47 s |
| by hand | 3, 2, 1, 2 | 4,170,885 | 36,102,442 | 156 s |
| by hand | 2, 2, 2, 2 | 9,894,926 | 85,224,189 | 303 s, past the limit |
| by hand | 3, 2, 2, 2 | 16.9 million explored, 0.43 million queued | 75 million | stopped at 300 s |
| by hand | 2, 1, 1, 3 | 4.7 million | 31 million | states in 180 s, liveness not done at 300 s |

`make model BUILD=build/hostrtl` took 2 min 56 s in all, 153 s of it the SRAM
model. The by-hand runs use the same model with the constants changed by sed
and ran while the machine was loaded (load average 16 to 20), so their times
are high. The session number range (OPENS) is 4 at the committed size and 5 to
9 in the larger runs, and no run stopped on it. With 3 at the committed size
the model stops on "more sessions than resets and reboots allow".

Three slots each way and two resets with two configurations run past five
minutes, so no target runs them. What this leaves out is three copies of one
datagram in flight in the same direction, and a third event across one
session. Every counterexample below needs two copies and at most one reset and
one configuration.

The model checks the protocol between requests. It leaves out a reset in the
middle of one request's execution, the block-read data, events, MDIO, two
hosts, and a host that restarts its own software (it would have to keep its
used session numbers, which the interface note asks for).

## Counterexamples found and fixed

The first runs used the rules as first set down for version 2: the host waits
the datagram lifetime after NO_SESSION, opens with a new number, and goes on at
once after the OK of its OPEN. They were run by hand with the options of the
target (2 threads, `timeout 300`), and each stopped at one counterexample.

| Run | Rules | States | Result |
|---|---|---|---|
| 1 | first version 2 rules | 618 | stale refusal of an executable open |
| 2 | STALE of an OPEN not taken as final | 16,184 | request from before a reset or reboot executed |
| 3 | host waits the lifetime after an OPEN | 18,363 | response answers another open |
| 4 | responses to an OPEN carry its session number | 163,729 | no error |

1. A STALE refusal of an OPEN is not final. The host asks the count (1), a
   host-domain reset makes it 2, the host's OPEN (count 1, sequence 16,
   session 1) is refused as STALE, and a configuration brings the count back
   to 1 before the host reads the refusal. A copy of that OPEN would now
   execute. The assertion was wrong, not the device. The host never uses a
   refused number again, so a late execution opens a session that nobody
   uses, and the interface note says so.
2. A copy of an OPEN reopens its session after a configuration. The OPEN
   (count 1, sequence 16, session 1) is sent twice and the first copy
   executes. The host sends READ (count 1, sequence 17, session 1). The
   device is configured (count 1, session 0, last 0), the second copy of the
   OPEN executes (session 1, last 16), and then READ 17 executes although it
   was sent before the configuration, so the host never learns that its
   settings are gone. This is the review's failing case again, with the
   sessions in place. Fix: after the OK of an OPEN the host waits the
   datagram lifetime before the first request of the session.
3. Responses to two OPENs are not told apart. Every OPEN carries sequence
   number 16 and address 0, and the response does not echo the session. The
   OPEN of session 1 (count 1) is refused as STALE after a reset, the
   refusal is duplicated, a configuration brings the count back to 1, the
   host queries and opens session 2 (count 1, sequence 16), and the second
   copy of the old refusal matches it. Fix: every response to an OPEN
   carries the request's data field (the session number) in its value
   field, and the host matches on it.

```
	Assertion failed: murphi/host_protocol.m:441.7-84: request from before a reset or reboot executed
	1 error(s) found.
	16184 states, 81647 rules fired in 0s.
```

## Sessions disabled (the review's failing case)

The mutant nosession removes the NO_SESSION check, and a host without sessions
can only learn of a configuration from a refusal, so the mutant also lets the
host query and open again after SEQUENCE or STALE. The trace is the review's
case: OPEN (count 1, sequence 16, session 1) answered OK, the wait, READ (count
1, sequence 17) sent twice, configuration, the first copy refused as SEQUENCE
(last 0), the host queries (count 1, last 0) and opens session 2 with sequence
16, and the second copy of READ count 1 sequence 17 is accepted as new. Run as
the whole target on the bad model:

```
make docs-model BUILD=build/hostrtl DOCS_MODEL=build/hostrtl/docs/mutant_nosession.m
	70026 states, 500914 rules fired in 1s.
	Assertion failed: build/hostrtl/docs/mutant_nosession.m:447.7-84: request from before a reset or reboot executed
	1 error(s) found.
host_protocol: verifier exit 1 (124 is a time-out)
make: *** [mk/docs.mk:23: docs-model] Error 1
```

With only the NO_SESSION check removed, the first error is "sequence refusal
of the outstanding request" (5,887 states): the host cannot tell a
configuration from a lost place.

## Broken rules

`make docs-model-mutants` edits the model with sed, runs each copy on one
thread so that the reported trace is a shortest one, and passes only if each
is caught with the message named:

| Mutant | Edit | Result |
|---|---|---|
| anyseq | any number other than the last executes | caught: request executed twice |
| nosession | no session check, host reopens after any refusal | caught: request from before a reset or reboot executed |
| nonumber | session checked against 0 only | caught: stale refusal of a request in a session |
| nosettle | no wait after the OK of an OPEN | caught: request from before a reset or reboot executed |
| noopenecho | OPEN response matched without the session echo | caught: response answers another open |
| keepsession | configuration keeps the session | caught: request from before a reset or reboot executed |

The nonumber trace is an OPEN of session 1 (count 1) delayed across a reset and
a configuration: the host opens session 2 under count 2, the old copy opens
session 1 under count 1, and the host's READ (count 2, sequence 17, session 2)
passes a check against 0 and is refused as STALE.

The registers assertion ("settings lost without the host noticing") is never
the first to fail in these runs, because the epoch assertion fires earlier in
the same step. With `--max-errors 100000` on keepsession it fails in 40 traces
(26 for the epoch assertion, 4,192 for STALE in a session).

Four edits from the version 1 list are no longer caught and left the target:

- the count check removed (nocount): only two cover points go unreached. A
  reset clears the session and the host never reuses a number, so the count
  is not needed for any property. It stays in the protocol for the host's
  view of resets.
- the echoed count not matched (noecho), and a reset that keeps the last
  executed number (keeplast): no error. Every OPEN sets the last executed
  number, and the waits let no response outlive its session.
- no wait after NO_SESSION (probe, not a target): no error, 417,429 states.
  The wait after an OPEN already empties the network before any request of
  the new session. The wait after NO_SESSION is kept as the host rule.

## Decisions

These went into the interface note (Host protocol, Sessions, sequence and
reset count):

- Check order: MALFORMED, QUERY answered, NO_SESSION (not for OPEN), STALE,
  replay, OPEN of a new number, next number, SEQUENCE.
- An OPEN executes on a session number other than the device's, whatever its
  sequence number, and its sequence number becomes the last executed one.
- Every response to an OPEN carries the session number in its value field.
- After the OK of an OPEN the host waits the datagram lifetime before the
  first request of the session.
- After NO_SESSION the host waits the datagram lifetime and opens a new
  session. After STALE of an OPEN it opens with a new number and never uses
  the refused one again.

## Not done

The counterexamples above, as host-port and top-level cases, are written by
another engineer from the interface note. `tests/host/tb_host.sv` only opens a
session before its requests and reopens one after its host-domain reset. It
does not wait the datagram lifetime, because its network neither delays nor
copies datagrams.
