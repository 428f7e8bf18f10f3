# Slow and fast models exchanged

mv l2_slice_slow.lib slow.lib
mv l2_slice_fast.lib l2_slice_slow.lib
mv slow.lib l2_slice_fast.lib
