# A layout without lockup latches: stock stitching, or a stitched seed whose skew needed none. Signoff fails an allow
# entry that matches nothing, so there is none here.
