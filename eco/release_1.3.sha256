# Final DEFs of release 1.3 (commit b2d1e11), both levels, from run r28:
# make THREADS=12 signoff on a clean clone of that commit.
dc1fefb0f0039e64a82757de77233c5bb4452e6fa1763cde6046a3cb3a6ca83f  build/seq_domain/final/seq_domain.def
19a73d249add98c6085822890356d4737ca4096006c3924e81ed93414894111e  build/olesno_seq/final/olesno_seq.def
