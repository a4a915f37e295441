project = "Feed arbiter"
root_doc = "index"
master_doc = "index"
exclude_patterns = ["_build"]
