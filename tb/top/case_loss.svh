// loss cases
