# CONSTANTS ACROSS KEPT BOUNDARIES
# Units above the keep size are optimized alone, so tied write ports and grants reached the memory arbiters
# and the units behind them as ordinary signals. Only the core and the two units with tied grants are
# selected, so that the SRAM wrappers keep a flop for every bit that they register. opt_hier needs the top
# in its selection, and it sees a constant output only where the port connects straight to the constant.
opt_clean
opt_hier pipirima pipirima_core* deinterleaver* solver*
