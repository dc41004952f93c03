aps_slice.json