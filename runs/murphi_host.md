# Host protocol model

Model `murphi/host_protocol.m`, checked with `make docs-model` (rumur v2025.02.02, 2 threads, `--deadlock-detection stuck`, C built with `cc -O2 -mcx16 -lpthread`, gcc 12.4.0). The runs in the tables were repeated on HEAD 9e177cb with the model and `mk/docs.mk` not yet committed, with the figures shown. The three-slot run was made earlier on the same model. The model has no random seed.

## What is modelled

One host, the device's request handler with its replay buffer and host reset count, and a network that loses, duplicates and reorders datagrams in both directions (two slots each way, slots are a scalarset so their order does not count). The host makes sequenced READ or WRITE requests one at a time, resends at any moment while waiting, queries the count at start and after a stale refusal, and either takes the count from the refusal or queries again. Host-domain resets assert and release at any point between device steps, and requests that arrive during a reset are dropped. Idle fields (empty slots, the replay buffer after a reset, the host's outstanding request when it has none) are undefined.

A message that a state does not expect is an error. The host accepts a response only when its echoed count, sequence number and operation match the outstanding request, and otherwise must be able to show it comes from an earlier request. A SEQUENCE refusal of the outstanding request is an error.

Checked properties:

- no request executes twice (ghost flag per request);
- no request from before a reset executes (ghost epoch);
- a request executes only while it is the host's outstanding request, so no delayed duplicate executes;
- every response the host accepts answers its own request, and every replay answers the request it replays;
- the host's count never runs ahead of the device's;
- liveness: from every reachable state the host can still finish all its requests, and no state is stuck. The finished host has an idle rule so that the end of a run is not reported as stuck, and progress everywhere else rests on the liveness property.

Six cover points show that the colliding cases are reached: a stale request carrying the next expected sequence number, a duplicate answered by replay, a delayed duplicate refused by sequence, a late response discarded while a request waits, a request dropped in reset, and the host learning of a reset from a refusal. An unreached cover point fails the run.

## Size

Requests collide at two sequenced requests and one reset: a delayed copy of request 1 meets request 2, and a copy from before the reset meets request 1 of the new count. Two slots each way are the least that hold an original and its duplicate. `make docs-model` runs this size. `make docs-model-large` runs three requests and two resets, so that a response from before the first reset can meet the recovery from the second.

| Target | Requests, resets, slots | States | Rules fired | Time |
|---|---|---|---|---|
| docs-model | 2, 1, 2 | 38,926 | 328,586 | 1 s (6.5 s with compile) |
| docs-model-large | 3, 2, 2 | 1,365,367 | 12,003,990 | 23 s (28 s with compile) |
| not a target | 3, 2, 3 | 68.75 million explored, 9 million queued | 409 million | stopped by a 20 min time-out (exit 124) |

Three slots each way ran past five minutes and was stopped, so no target runs it. What that leaves out is three copies of one datagram in flight in the same direction at once. Every property above needs only an original and one copy to be violated, and all four broken rules below are caught with two slots.

The model checks the protocol between requests. It does not model a reset in the middle of one request's execution (the RTL's case of a write done and its response lost is the same as a response lost in the network followed by a reset), the block-read data, events, or a host that restarts its own software while its earlier requests are still in flight.

## Decisions

The rules below went into the specification and the interface note.

- Execute only sequence number last + 1 under the current count. Replay the stored response for the last number. Refuse everything else without any effect, and store no refusal.
- A host-domain reset sets the last executed number to 0 and empties the replay buffer. The first request after a reset carries number 1.
- Every response echoes the request's count, number, operation and address, and carries the device's count. The host matches on the echo.
- A stale refusal means the request can never execute. Its outcome before the reset is unknown, and the host takes the new count (from the refusal or a query) and restarts at 1.
- The count query has no count or sequence check and changes nothing.

## Broken rules

`make docs-model-mutants` edits one rule of the model with sed, runs it, and passes only if each edit is caught with its own message. Run at the committed size:

| Mutant | Edit | Result |
|---|---|---|
| nocount | stale-count check removed | caught: request from before a reset executed |
| anyseq | any number other than the last executes | caught: request executed twice |
| keeplast | reset keeps the last executed number | caught: sequence refusal of the outstanding request |
| noecho | host matches without the echoed count | caught: response answers another request |
| design | none | no error, 38,926 states |

The noecho trace is the case behind the echo rule: the host learns count 0, a reset follows, its request under count 0 is refused as stale, the network duplicates the refusal, the host restarts at number 1 under count 1, and the second copy of the refusal matches the new request on number and operation.

The target was also seen to fail as a whole. `make docs-model DOCS_MODEL=build/docs/mutant_nocount.m` printed

```
	Assertion failed: build/docs/mutant_nocount.m:313.7-74: request from before a reset executed
	1 error(s) found.
host_protocol: verifier exit 1 (124 is a time-out)
make: *** [mk/docs.mk:23: docs-model] Error 1
```

and `make docs-model-large DOCS_MODEL_TIMEOUT=2` printed `host_protocol_large: verifier exit 124 (124 is a time-out)` and failed, which is how a model that does not finish is reported.

## Not done

The host port testbench (tests/host/tb_host.sv, make host-test), written after this model, checks a stale count carrying the next expected number, a skipped sequence number, a replayed duplicate, the echo in every response, and a write from before a host reset. Two mutant traces are not yet replayed against the RTL: a delayed duplicate of an older request arriving after the next one has executed, and a duplicated stale refusal, which is a host-side rule. This record did not run make host-test.
