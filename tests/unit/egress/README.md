# Egress, crossing, reset and MBIST unit benches

These benches drive `tlp_builder`, `tlp_former`, `credit_crossing`, `reset_control`
and `mbist_controller` on their own, with the SRAM wrappers over the kit's behavioral
SRAM models (compiled with `-DFUNCTIONAL`). They run in Icarus Verilog because the
reset checks need four-state simulation. Output goes to `build/unit_egress/`.

## Running

```
tests/unit/egress/run.sh       # all benches and scenarios, exit status 1 on any failure
tests/unit/egress/mutate.py    # every listed RTL mutant must make its bench fail
tests/unit/egress/synth.sh     # yosys latch check, cell counts, rough STA at the slow corner
```

`PDK_ROOT` must point at the kit. `run.sh` prints one line per scenario with the
figures that scenario measured, and keeps each log beside the binaries.

## Benches

| Bench | Scenario | What is checked |
| --- | --- | --- |
| `tb_egress` | `traffic` | Builder, crossing SRAMs, ring SRAM and former from a stand-in `eg_` source to a `pw_` sink. Every TLP header field, 3DW or 4DW choice, DW order, `pw_empty`, sop/eop, address and length of each piece, and every slot word against the frame, including the slot header and its recheck bit. Beats must hold while `pw_ready` is low. Both Gray counts may change in one bit only, and every commit may only cover words already written to port A. |
| | `core_reset` | Lone core resets that cut a 1,496-byte payload after three pieces, before piece 0, before the ring update and in the cycle of the ring write-back. The slot must be finished with zeros and an ABORTED header, or as an empty ABORTED slot, or be dropped without advancing the ring count. |
| | `pcie_reset` | Lone pcie resets inside a TLP. A frame that was cut must be sent again from its first TLP. |
| | `joint_reset` | Pins overlapping by a few cycles, with traffic and with an idle FIFO. After a joint reset every crossing pointer must be zero on both sides. |
| | `refuse` | `refuse_pcie` in the middle of a TLP, and while a last beat waits for `pw_ready` with the next header taken into the former's output stage but not offered. The TLP in progress ends, no TLP starts (the waiting header never appears), `former_idle` never rises while a TLP or a port B read is in progress, and traffic goes on in order after the refusal is lifted. |
| | `stall` | `pw_ready` held low with more frames than the FIFO and the frame table hold. |
| | `throughput` | Builder cycles per frame against W + 3, host frame rate against nine cycles (64-byte frames) and 192 cycles (1,522-byte frames), and no idle beat while committed TLPs are waiting. |
| `tb_credit` | | Credits arrive in the core domain in order and with their counts. A credit taken before a core reset must never arrive afterwards. Nothing else may be lost except a credit taken just before a pcie reset. `cr_ready` stays low in reset and while refused, and the FIFO never overfills. |
| `tb_reset` | | Power-up from unknown flops with both pins low, lone resets, an overlap sweep at 1.1 ns steps in which both domains must agree, long overlaps that must be joint, release only after both pins are high and the acknowledge has fallen, and the `test_mode` pass-through. |
| `tb_mbist` | | Both controllers over all sixteen macro ports, with the former as the pcie side. Operation counts per macro, addresses inside each macro, functional enable framing, `mbist_done` and `mbist_fail` holding, refusal after the run, and stuck capture bits that must set exactly their fail bits. |

The egress scenarios run at a pcie clock faster and slower than the core clock
(half periods from 3.0 to 7.0 ns against 4.237 ns), and with `pw_ready` high, toggling
or in bursts.
