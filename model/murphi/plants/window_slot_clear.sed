# Empty the carry line at the release itself instead of after the cut period's last gather
s/    clearing := true;/    EmptyLine();/
