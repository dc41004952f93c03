aps.json