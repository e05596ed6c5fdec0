# Copies a block's Liberty without its min and max clock_tree_path arcs
/^ *timing\(\) *\{/ {
    group = $0 "\n"
    depth = 1
    next
}
depth > 0 {
    group = group $0 "\n"
    depth += gsub(/\{/, "{")
    depth -= gsub(/\}/, "}")
    if (depth == 0 && group !~ /clock_tree_path/) {
        printf "%s", group
    }
    next
}
{ print }
