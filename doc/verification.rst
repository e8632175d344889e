Cactus-PPU verification notes
=============================

The bench is judged by mutants as well as by coverage. On release 1.0's RTL, on the
patched RTL of releases 1.1 and 1.2 and on release 1.3's alike, 30 of 30 mutants over
all modules and 18 of 20 in control logic are caught. The figures are those of release
1.0's release run (``runs/release_1_0.rst``), of the functional ECO run on the patched
RTL (``runs/eco_1_1.rst``) and of release 1.3's closing run (``runs/metal_1_3.rst``),
and CI runs the mutants of release 1.0's and release 1.3's RTL again (README, Test
command). Release 1.3's new flop ``overdue`` is held to the setup sweep of
``+test=rst_phase``, and sign-off plants release 1.2's bridge back into release 1.3's
copy as a fault, which that sweep catches.

On the machine of release 1.3's release run the command's proof that sets mutant 93
aside stopped undecided, so the mutant was simulated and survived, and the control
figure was 17 of 20 (``runs/release_1_3.rst``). It is listed in *Cactus-PPU known
weaknesses*, Store and coverage.

Surviving mutants
-----------------

Two mutants survive. Neither can be told from the design at the ports by any input
sequence that the specification allows, and both stay listed.

``ch_energy``, the energy-done flag of channel 0 never reset
    The flag is read only by the capture's ``energy_seen_q``, which its own reset holds
    at 0 while ``rst_n`` is low. ``reset_sync`` releases ``rst_n`` two ``clk_sample``
    edges after ``rst_sample_n`` rises, so at least one edge falls inside the reset. At
    that edge the trigger is in reset, so there is no start, the filter is idle, and the
    flag's next value is its default 0 in both designs. From then on the two designs
    hold the same state.

    In ``test_mode`` the reset comes straight from the port and may hold no edge. The
    flag can then be 1 for one cycle while the capture is idle, but it is read only in
    the settle state, which needs a hit, and a hit reloads ``energy_seen_q`` from the
    flag, which is 0 by then.

``ch_capture``, channel 6's multiplicity register loaded in every cycle
    The mutant loads the register in every cycle instead of only with the coincidence
    decision. The register is read only into header word 0, written in the header
    state. The decided multiplicity is the count of ``seen``, which changes only at a
    captured hit or while the decision is pending, and the pending flag clears at the
    edge after the decision.

    The header state is reached only after the decision, and the channel's dead time
    covers the header write, so no new hit is captured in between. The RTL asserts this
    twice (``ppu_channel`` and ``ch_capture``), and the assertions hold in every run.
    In every header cycle the register therefore equals the decided value in both
    designs.
