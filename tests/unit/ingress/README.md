# Ingress and check unit benches

These benches cover `ingress_port`, `frame_parser`, `crc32p4`, `e2e_checker`
and `config_unit`. They run in Icarus Verilog in a few seconds and write
everything to `build/unit_ingress/`.

```
tests/unit/ingress/run.sh            # crc, ingress, fault, lint, synth
tests/unit/ingress/run.sh verilator  # the chain bench under Verilator
tests/unit/ingress/run.sh mutants    # seeded faults, about two minutes
```

## CRC bench

`tb_crc32p4.sv` sends the nine bytes of the check string, every length from
1 to 40 bytes back to back, and 300 random frames of up to 200 bytes with idle
cycles between beats. Lanes above `in_bytes` on the last beat carry junk. Each
result is compared with a bit-serial CRC-32P4 in the bench, and `out_valid`
must come exactly two cycles after the last beat.

## Ingress chain bench

`tb_ingress.sv` connects the five units as the top does, with the kit model
of the 64x64 macro behind `sram_64x64` for the configuration and state SRAMs
(`-DFUNCTIONAL`). The SRAMs start with random contents, not X, so a stale word
cannot pass unnoticed. A buffer stand-in answers `adm_valid`/`adm_ok` one cycle
after `st_first`, and `cfgr_ready` can be held low. The bench only drives the
stimulus and logs events; `ingress_cases.py` writes the stimulus and checks the
log against its own reference model of the specification.

The generated stimulus holds about 520 frames:

- every verdict code, and frames that fail several checks at once (the check
  prints which pairs of failing checks the run reached),
- the length rules (runts of 1 to 29 bytes with and without a tag, Length
  below 12, Length beyond the data, frames of 1,522, 1,523 and 1,528 bytes,
  frames cut at 1,522 bytes that go on for 1,600 and 2,000 bytes),
- every payload size from 0 to 25 bytes without a tag and with both TPIDs,
  and padded frames,
- back-to-back frames of one stream that need the state forwarded, with the
  next frame two and three cycles after the last beat,
- configuration frames followed two cycles later by a frame of the changed
  stream, including a one-beat frame whose `st_first` lands in the verdict
  cycle of the configuration frame,
- rejected configuration frames (bad target or index, length not a multiple
  of 16, no record, nine records, CRC, Data ID, repeat, and a jump of 16
  followed by one of 15),
- ring writes held up by the builder, so that stream configuration and stream
  control records wait in the ring and are found there, and a ring overflow,
- a change of CONFIG_DATA_ID, a refused port, and a core reset,
- a sweep of verdicts across a tick edge one cycle at a time, and tick loads
  just below the carry into the upper half and below the 32-bit wrap,
- 300 random frames and configuration frames with gaps inside frames.

The check compares, for every frame, the verdict code and stream, the verdict
cycle (exactly five cycles after the last or cut beat), every stored beat with
its `st_first`, `st_last`, stream, enable and quota, `fin_` of admitted frames,
and the order and contents of configuration SRAM writes and `cfgr_` transfers.
It also rebuilds `ing_tready` cycle by cycle from the throttle rule.

The tick of a verdict is taken as `floor(c / 1024)`, where `c` counts cycles
from the first cycle after core reset and `c` is the `vd_valid` cycle.

The `fault` step runs the same bench with the throttle forced open and six
one-beat frames in a row. The checker's sticky fault flag must rise, which
shows the flag used by the chain bench can fail.

## Mutants

`mutants.py` copies the RTL into `build/unit_ingress/mutants/`, seeds one fault
at a time (35 of them) and reruns the relevant bench. Every mutant must make the
bench fail.

## Synthesis check

The `synth` step runs Yosys on each unit, fails on any latch and reports the
cell and flop counts and two logic depths: before ABC, where adders keep their
parallel-prefix form, and after ABC's area mapping, which turns adders into
ripple chains.
