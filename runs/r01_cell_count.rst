R01: cell count at the first synthesis and the column count
===========================================================

Synthesis of the complete RTL at the planned five columns (RTL of commit
``1fde77f`` with the front end of ``da2d0b8``) gave 47,166 cells, of which
43,204 are logic, 3,960 buffers and 2 ties, against a plan of about 30,000.

================== ======== ==================================================
Unit               Cells    Note
================== ======== ==================================================
operand RF         13,357   1,536 storage flops, five 192-to-1 read muxes
columns (5)        5,900    about 1,180 each
resampler          6,488    one channel a cycle, parallel multiplies
normalizer         6,112    two lanes, eight squarers each
reciprocal sqrt    4,322    parallel Newton step
feature plane      3,353
sequencer          2,100
other              5,534    input, registers, AHB slave, weights, detect
================== ======== ==================================================

Decision: the specification sets ``NUM_COLUMNS`` within 4 to 6 to come nearest
30,000 cells. Four columns remove one column and a sixth of the register
file's read multiplexers, and six add them, so four is nearest. The cycle
model (``model/refill_model.py``) and the engine's own runs give 3,700,821
cycles a frame at four columns, inside the 4,000,000 limit; six columns would
stall 33 cycles at every block-row change, because five new blocks can only
start writing in the old row's last step.

The same count showed that the resampler and the normalizer were far larger
than their throughput needs (a few thousand resampled cells and one block per
16 cycles a frame). Both were rebuilt around shared multipliers (R03).
