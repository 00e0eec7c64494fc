e277a8567a8876c72b9310fd77afa09c998a684335e02dda5bb5aabb628ba447  build/pnr/10_final.def
