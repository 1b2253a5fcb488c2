# ===========================================================================
# reports.mk : router sessions that only read a finished layout
# ===========================================================================

# Timing sessions on a finished layout. In scan shift the partitions' rst_n
# pins are held by case analysis, which their timing models cannot follow
# (STA-3793), so that message alone is let pass. Kept apart from tools.mk,
# whose content every layout stage hashes.
PNR_TIMING_RUN  = laypnr --no-guess --allow STA-3793 -no_splash -no_init -threads $(THREADS) -exit
